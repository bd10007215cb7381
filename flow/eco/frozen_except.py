#!/usr/bin/env python3
"""The [frozen] except list of signoff/bhc_eco.toml: the gates that the patch stage swept and the
new flops, which are new clock sinks. With --check it compares the list in the configuration."""

import argparse
import re
import sys
import tomllib
from pathlib import Path


def names(results):
    swept = [line.split()[0].replace("\\", "") for line in (results / "eco_swept.txt").read_text().splitlines() if line]
    flops = []
    for line in (results / "eco_added.txt").read_text().splitlines():
        name = line.strip().replace("\\", "")
        if "$_" in name:
            flops.append(name)
    return sorted(swept), sorted(flops)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("results", type=Path)
    parser.add_argument("--check", type=Path, help="sign-off configuration to compare")
    arguments = parser.parse_args()
    swept, flops = names(arguments.results)
    wanted = sorted(swept + flops)
    if arguments.check:
        with open(arguments.check, "rb") as file:
            listed = sorted(tomllib.load(file)["frozen"]["except"])
        if listed != wanted:
            missing = sorted(set(wanted) - set(listed))
            extra = sorted(set(listed) - set(wanted))
            print(f"frozen_except: {len(missing)} names missing from {arguments.check}: {missing[:5]}")
            print(f"frozen_except: {len(extra)} names listed but not changed: {extra[:5]}")
            sys.exit(1)
        print(f"frozen_except: {arguments.check} lists the {len(swept)} swept gates and {len(flops)} new flops")
        return
    print("# The new flops, which are new clock sinks")
    print("except = [" + ", ".join(f'"{name}"' for name in flops) + ",")
    print("  # The gates that the new cones left without a load, swept from the layout")
    line = " "
    for name in swept:
        entry = f' "{name}",'
        if len(line) + len(entry) > 100:
            print(line)
            line = " "
        line += entry
    print(line.rstrip(",") + "]")


if __name__ == "__main__":
    main()
