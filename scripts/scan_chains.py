#!/usr/bin/env python3
# Scan chain order and inversions, read from the final netlist

import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from netlist import Netlist, NetlistError

FLOP = r"^SDF\w+_ASAP7_75t_"
BUFFER = r"^(BUF|HB)\w+_ASAP7_75t_"
INVERTER = r"^INV\w+_ASAP7_75t_"


def trace(netlist, index, limit):
    """Follows scan_in[index] to scan_out[index]; returns the flops and the inversion count."""
    net = f"scan_in[{index}]"
    target = f"scan_out[{index}]"
    inversions = 0
    flops = []
    while len(flops) <= limit:
        endpoints = []
        pending = [(net, 0)]
        seen = set()
        while pending:
            current, parity = pending.pop()
            if current in seen:
                continue
            seen.add(current)
            if current == target:
                endpoints.append(("port", current, parity))
            pending += [(alias, parity) for alias in netlist.aliases.get(current, [])]
            for instance, pin in netlist.loads.get(current, []):
                master, pins = netlist.instances[instance]
                if re.match(FLOP, master) and pin == "SI":
                    endpoints.append(("flop", instance, parity))
                elif re.match(BUFFER, master) or re.match(INVERTER, master):
                    flip = 1 if re.match(INVERTER, master) else 0
                    pending += [(output, parity ^ flip) for output in pins.get("Y", [])]
        if len(endpoints) != 1:
            raise NetlistError(f"chain {index}: {len(endpoints)} scan loads after {len(flops)} flops on net {net}")
        kind, name, parity = endpoints[0]
        inversions += parity
        if kind == "port":
            return flops, inversions
        flops.append(name)
        inversions += 1
        outputs = netlist.instances[name][1].get("QN", [])
        if len(outputs) != 1:
            raise NetlistError(f"chain {index}: flop {name} has no QN net")
        net = outputs[0]
    raise NetlistError(f"chain {index}: no end after {limit} flops")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--chains", type=int, default=8)
    parser.add_argument("--out", required=True, help="folder for the chain list and header")
    arguments = parser.parse_args()

    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    try:
        netlist = Netlist(arguments.netlist)
        netlist.index([(FLOP, ["SI"]), (BUFFER, ["A"]), (INVERTER, ["A"])])
        scan_flops = [name for name, (master, _) in netlist.instances.items() if re.match(FLOP, master)]
        chains = [trace(netlist, index, len(scan_flops)) for index in range(arguments.chains)]
    except NetlistError as error:
        print(f"FAIL scan_shift: {error}")
        return 1

    chained = {name for flops, _ in chains for name in flops}
    with open(out / "chains.txt", "w") as listing:
        for index, (flops, inversions) in enumerate(chains):
            listing.write(f"chain {index} {len(flops)} flops {inversions} inversions\n")
            listing.writelines(f"  {name}\n" for name in flops)
    lengths = ", ".join(f"32'd{len(chains[index][0])}" for index in reversed(range(arguments.chains)))
    inverted = "".join(str(chains[index][1] % 2) for index in reversed(range(arguments.chains)))
    (out / "chains.vh").write_text(
        f"localparam CHAINS = {arguments.chains};\n"
        f"localparam [CHAINS*32-1:0] LENGTHS = {{{lengths}}};\n"
        f"localparam [CHAINS-1:0] INVERTED = {arguments.chains}'b{inverted};\n")
    for index, (flops, inversions) in enumerate(chains):
        print(f"chain {index}: {len(flops)} flops, {inversions} inversions")
    print(f"{len(scan_flops) - len(chained)} scan flops outside the chains")
    return 0


if __name__ == "__main__":
    sys.exit(main())
