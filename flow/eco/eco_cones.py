#!/usr/bin/env python3
"""Functional ECO: the fan-in cones of the changed and new registers of a resynthesized netlist,
written as database edits for OpenROAD."""

import argparse
import hashlib
import re
import sys
import tempfile
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "scripts"))
import netlist  # noqa: E402

SEQUENTIAL = re.compile(r"^(DFF|SDF|ICG|DHL|DLL|ASYNC_DFF|fake)")
CLOCK_PINS = {"CLK", "clk"}
REGISTER_SUFFIX = re.compile(r"\$_[A-Z0-9_]+_$")
CONSTANT = re.compile(r"^\d+'[bh]([01])$")
TIE = {"TIEHIx1_ASAP7_75t_L": "1", "TIELOx1_ASAP7_75t_L": "0"}
SCAN_FLOP = "SDFHx1_ASAP7_75t_L"


def register_key(name):
    return REGISTER_SUFFIX.sub("", name)


def read_directions(lefs):
    """Output pins of every cell and macro in the LEF files."""
    outputs = {}
    for path in lefs:
        macro = pin = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
                outputs.setdefault(macro, set())
            elif words[0] == "PIN" and macro:
                pin = words[1]
            elif words[0] == "DIRECTION" and macro and pin and words[1] == "OUTPUT":
                outputs[macro].add(pin)
    return outputs


class Design:
    def __init__(self, path, outputs):
        text = Path(path).read_text()
        text = re.sub(r"\(\*.*?\*\)", "", text, flags=re.S)
        with tempfile.NamedTemporaryFile("w", suffix=".v") as copy:
            copy.write(text)
            copy.flush()
            self.netlist = netlist.Netlist(copy.name)
        self.instances = self.netlist.instances
        self.inputs = set()
        for width, name in re.findall(r"\binput\s+(\[\d+:\d+\]\s*)?(\\\S+|\w+)\s*;", text):
            name = name.lstrip("\\")
            if width:
                high, low = map(int, re.findall(r"\d+", width))
                for bit in range(min(high, low), max(high, low) + 1):
                    self.inputs.add(f"{name}[{bit}]")
            else:
                self.inputs.add(name)
        self.driver = {}
        self.loads = {}
        for name, (master, pins) in self.instances.items():
            for pin, nets in pins.items():
                for net in nets:
                    if pin in outputs.get(master, ()):
                        self.driver[net] = (name, pin)
                    else:
                        self.loads.setdefault(net, []).append((name, pin))
        self.alias = {}
        self.anonymous = set()
        self.memo = {}
        self.outputs = outputs
        self.index_keys()

    def index_keys(self):
        self.keys = {}
        for name, (master, _) in self.instances.items():
            if SEQUENTIAL.match(master):
                self.keys[self.key(name)] = name
        self.memo = {}

    def key(self, name):
        key = register_key(name)
        return self.alias.get(key, key)

    def is_sequential(self, name):
        return bool(SEQUENTIAL.match(self.instances[name][0]))

    def hash(self, net):
        """Structural hash of a net, down to registers, macros, ports and constants."""
        if net in self.memo:
            return self.memo[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.memo:
                stack.pop()
                continue
            constant = CONSTANT.match(current)
            if constant:
                self.memo[current] = "C:" + constant.group(1)
                stack.pop()
                continue
            if current in self.inputs:
                self.memo[current] = "P:" + current
                stack.pop()
                continue
            if current not in self.driver:
                self.memo[current] = "U:" + current
                stack.pop()
                continue
            name, pin = self.driver[current]
            master, pins = self.instances[name]
            if self.is_sequential(name):
                key = self.key(name)
                self.memo[current] = f"S:{'?' if key in self.anonymous else key}:{pin}"
                stack.pop()
                continue
            if master in TIE:
                self.memo[current] = "C:" + TIE[master]
                stack.pop()
                continue
            waiting = [n for p, nets in pins.items() if p not in self.outputs[master]
                       for n in nets if n not in self.memo]
            if waiting:
                stack.extend(waiting)
                continue
            terms = sorted((p, self.memo[nets[0]]) for p, nets in pins.items()
                           if p not in self.outputs[master] and nets)
            text = repr((master.rsplit("_ASAP7", 1)[0], pin, terms))
            self.memo[current] = "G:" + hashlib.sha1(text.encode()).hexdigest()
            stack.pop()
        return self.memo[net]

    def sink_hashes(self, name):
        master, pins = self.instances[name]
        return {pin: self.hash(nets[0]) for pin, nets in pins.items()
                if pin not in self.outputs[master] and nets}


def read_patterns(path):
    """Register patterns under the headings 'added' and 'changed'."""
    patterns = []
    kind = None
    for line in Path(path).read_text().splitlines():
        line = line.split("#", 1)[0].strip()
        if line.endswith(":"):
            kind = line[:-1]
        elif line:
            if kind not in ("added", "changed"):
                raise SystemExit(f"eco_cones: {line} is under no heading in {path}")
            patterns.append((line, kind))
    return patterns


def matches(key, pattern):
    """A pattern is a register name in which * stands for any text."""
    return re.fullmatch(".*".join(map(re.escape, pattern.split("*"))), key) is not None


def pattern_kind(key, patterns):
    for pattern, kind in patterns:
        if matches(key, pattern):
            return kind
    return None


ARRAY_BIT = re.compile(r"^(.*)\[(\d+)\]\[(\d+)\]$")


def group_by_array(keys):
    groups = {}
    for key in keys:
        match = ARRAY_BIT.match(key)
        if not match:
            raise SystemExit(f"eco_cones: register {key} is in one netlist only")
        groups.setdefault(match.group(1), []).append(key)
    return groups


def array_bits(keys, base, skip):
    """Every register name of one array, as NAME[GROUP][BIT]."""
    names = []
    for key in keys:
        match = ARRAY_BIT.match(key)
        if match and match.group(1) == base and key not in skip:
            names.append(key)
    return names


def register_support(design, name):
    """Registers, macros and ports that the next-state logic of one register reads."""
    reads = set()
    seen = set()
    master, pins = design.instances[name]
    work = [net for pin, nets in pins.items()
            if pin not in design.outputs[master] and pin not in CLOCK_PINS for net in nets]
    while work:
        net = work.pop()
        if net in seen:
            continue
        seen.add(net)
        if net in design.inputs:
            reads.add("port " + net)
            continue
        if net not in design.driver:
            continue
        driver, pin = design.driver[net]
        driver_master, driver_pins = design.instances[driver]
        if design.is_sequential(driver):
            reads.add(design.key(driver) + "/" + pin)
            continue
        work.extend(n for p, nets in driver_pins.items() if p not in design.outputs[driver_master] for n in nets)
    return reads


def flat_order(keys):
    """Names of one array's bits in the order of the whole array: by group, then bit."""
    return sorted(keys, key=lambda key: tuple(int(n) for n in ARRAY_BIT.match(key).groups()[1:]))


def tcl_name(name):
    return "{" + name + "}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--old", required=True, help="netlist synthesized from the frozen RTL")
    parser.add_argument("--new", required=True, help="netlist synthesized from the patched RTL")
    parser.add_argument("--placed", required=True, help="netlist of the frozen layout")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--registers", required=True, help="added and changed registers")
    parser.add_argument("--tcl", required=True, help="database edits")
    parser.add_argument("--report", required=True)
    parser.add_argument("--renamed", required=True,
                        help="the new netlist with the paired registers under the layout's names")
    arguments = parser.parse_args()

    outputs = read_directions(arguments.lef)
    patterns = read_patterns(arguments.registers)
    old = Design(arguments.old, outputs)
    new = Design(arguments.new, outputs)
    placed = Design(arguments.placed, outputs)

    # The added and changed registers, as the RTL change names them
    added, changed = [], {}
    for key in sorted(new.keys):
        kind = pattern_kind(key, patterns)
        if kind == "added":
            if key in old.keys or key in placed.keys:
                raise SystemExit(f"eco_cones: added register {key} is already there")
            added.append(key)
        elif kind == "changed":
            if key not in placed.keys:
                raise SystemExit(f"eco_cones: changed register {key} is not in the layout")
            master, pins = new.instances[new.keys[key]]
            changed[key] = [pin for pin in pins if pin not in outputs[master] and pin not in CLOCK_PINS]
    for pattern, kind in patterns:
        if not any(matches(key, pattern) for key in new.keys):
            raise SystemExit(f"eco_cones: {pattern} matches no register of the new netlist")

    # Synthesis groups the bits of some register arrays differently from run to run: the 64 bits
    # of slot_done are 4 x 16 in one netlist and 2 x 32 in the next, so that slot_done[1][0]
    # names another bit in each. Every bit of such an array, the names that both netlists have
    # included, is paired by its place in the whole array, and each pair must read the same
    # registers and ports in its next-state logic.
    renamed = {}
    differing = (set(new.keys) - set(old.keys) - set(added)) | (set(old.keys) - set(new.keys))
    for base in sorted(group_by_array(differing)):
        new_names = array_bits(new.keys, base, added)
        old_names = array_bits(old.keys, base, [])
        if len(old_names) != len(new_names):
            raise SystemExit(f"eco_cones: {base} has {len(new_names)} bits here and {len(old_names)} in the layout")
        for new_name, old_name in zip(flat_order(new_names), flat_order(old_names)):
            renamed[new_name] = old_name
    new.alias = renamed
    new.index_keys()
    for new_name, old_name in sorted(renamed.items()):
        new_reads = register_support(new, new.keys[old_name])
        old_reads = register_support(old, old.keys[old_name])
        if new_reads != old_reads:
            raise SystemExit(f"eco_cones: {new_name} of the new netlist, paired with {old_name} of the layout, "
                             f"reads {sorted(new_reads ^ old_reads)[:6]} where the other does not")
    placed.alias = {}

    # Cut points: outputs of registers and macros that the layout has, the data inputs of the
    # registers that keep their function there, and the input ports
    def placed_net(instance, pin):
        nets = placed.instances[instance][1].get(pin)
        if not nets:
            raise SystemExit(f"eco_cones: {instance}/{pin} is not connected in the layout")
        return nets[0]

    def before_hold_buffer(net):
        driver = placed.driver.get(net)
        if driver and driver[0].startswith("hold") and placed.instances[driver[0]][0].startswith(("BUF", "HB")):
            return placed_net(driver[0], "A")
        return net

    kept = {}
    for key, name in new.keys.items():
        if key in placed.keys and key not in changed and key not in added:
            master, pins = new.instances[name]
            for pin, nets in pins.items():
                if pin not in outputs[master] and pin not in CLOCK_PINS and nets:
                    kept.setdefault(nets[0], before_hold_buffer(placed_net(placed.keys[key], pin)))
    port_nets = {}
    for port in new.inputs:
        loads = placed.loads.get(port, [])
        if len(loads) == 1 and placed.instances[loads[0][0]][0].startswith("BUF"):
            port_nets[port] = placed_net(loads[0][0], "Y")
        else:
            port_nets[port] = port

    # Cones
    mapping = {}
    copied = []
    cut_nets = set()
    work = []
    for key, pins in changed.items():
        for pin in pins:
            work.extend(new.instances[new.keys[key]][1][pin])
    for key in added:
        master, pins = new.instances[new.keys[key]]
        for pin, nets in pins.items():
            if pin not in CLOCK_PINS and pin not in outputs[master]:
                work.extend(nets)
    while work:
        net = work.pop()
        if net in mapping:
            continue
        constant = CONSTANT.match(net)
        if constant:
            mapping[net] = ("constant", constant.group(1))
            continue
        if net in new.inputs:
            mapping[net] = ("layout", port_nets[net])
            cut_nets.add(port_nets[net])
            continue
        if net in kept:
            mapping[net] = ("layout", kept[net])
            cut_nets.add(kept[net])
            continue
        name, pin = new.driver[net]
        if new.is_sequential(name):
            key = new.key(name)
            if key in added:
                mapping[net] = ("new", net)
            elif key in placed.keys:
                mapping[net] = ("layout", placed_net(placed.keys[key], pin))
                cut_nets.add(mapping[net][1])
            else:
                raise SystemExit(f"eco_cones: register {key} in a cone is not in the layout")
            continue
        mapping[net] = ("new", net)
        copied.append(name)
        master, pins = new.instances[name]
        for input_pin, nets in pins.items():
            if input_pin not in outputs[master]:
                work.extend(nets)

    # Clock sources of the new registers: flops of the layout on the same clock
    clock_peers = {}
    for key in added:
        name = new.keys[key]
        clock = new.instances[name][1]["CLK"][0]
        clock_hash = new.hash(clock)
        peers = [old_key for old_key, old_name in old.keys.items()
                 if old_key in new.keys and old.instances[old_name][1].get("CLK")
                 and old.hash(old.instances[old_name][1]["CLK"][0]) == clock_hash
                 and old.instances[old_name][0].startswith("DFF")]
        clock_peers[key] = sorted(placed.keys[peer] for peer in peers if peer in placed.keys)
        if not clock_peers[key]:
            raise SystemExit(f"eco_cones: no flop of the layout shares the clock of {key}")

    # Edits
    def net_name(net):
        kind, value = mapping[net]
        if kind == "layout":
            return value
        if kind == "new":
            return "eco_net_" + re.sub(r"[^\w]", "_", value.strip("\\"))
        raise ValueError(net)

    lines = ["# Generated by flow/eco/eco_cones.py from the synthesized netlists: do not edit"]
    ties = 0
    for net, (kind, value) in sorted(mapping.items()):
        if kind == "new":
            lines.append(f"eco_net {tcl_name(net_name(net))}")
    for name in sorted(copied):
        master, pins = new.instances[name]
        cell = "eco_" + re.sub(r"[^\w]", "_", name.strip("\\"))
        lines.append(f"eco_cell {tcl_name(cell)} {master}")
        for pin, nets in sorted(pins.items()):
            for net in nets:
                if mapping.get(net, ("",))[0] == "constant" or CONSTANT.match(net):
                    ties += 1
                    value = CONSTANT.match(net).group(1)
                    lines.append(f"eco_tie {tcl_name(cell)} {pin} {value} eco_tie_{ties}")
                else:
                    lines.append(f"eco_connect {tcl_name(cell)} {pin} {tcl_name(net_name(net))}")
    for key in added:
        name = new.keys[key]
        master, pins = new.instances[name]
        cell = SCAN_FLOP if master.startswith("DFFHQN") else master
        lines.append(f"eco_cell {tcl_name(name)} {cell}")
        for pin, nets in sorted(pins.items()):
            if pin in CLOCK_PINS:
                continue
            lines.append(f"eco_connect {tcl_name(name)} {pin} {tcl_name(net_name(nets[0]))}")
        lines.append(f"eco_register {tcl_name(name)} {{{' '.join(tcl_name(p) for p in clock_peers[key])}}}")
    for key, pins in sorted(changed.items()):
        name = placed.keys[key]
        for pin in pins:
            if pin in CLOCK_PINS:
                raise SystemExit(f"eco_cones: the clock of {key} changed")
            net = new.instances[new.keys[key]][1][pin][0]
            lines.append(f"eco_rewire {tcl_name(name)} {pin} {tcl_name(net_name(net))}")
    Path(arguments.tcl).write_text("\n".join(lines) + "\n")

    # The new netlist under the layout's register names, for the equivalence check of the
    # sign-off, which pairs registers by name
    def layout_name(match):
        name = match.group(1)
        key = register_key(name)
        if key in renamed and name.startswith(key):
            return "\\" + renamed[key] + name[len(key):]
        return match.group(0)

    text = Path(arguments.new).read_text()
    header = "// Generated by flow/eco/eco_cones.py: the netlist synthesized from the patched RTL, with the\n" \
             "// bits of regrouped register arrays under the names of the layout's registers\n"
    Path(arguments.renamed).write_text(header + re.sub(r"\\(\S+)", layout_name, text))

    # Report
    masters = {}
    for name in copied:
        masters[new.instances[name][0]] = masters.get(new.instances[name][0], 0) + 1
    report = [
        f"eco_cones: bits of regrouped register arrays, paired by array position {len(renamed)}, "
        f"{sum(1 for k, v in renamed.items() if k != v)} of them under another name",
        f"eco_cones: registers added {len(added)}: {' '.join(added)}",
        f"eco_cones: registers changed {len(changed)}: "
        + " ".join(f"{key}({','.join(pins)})" for key, pins in sorted(changed.items())),
        f"eco_cones: cone cells {len(copied)}, tie cells {ties}, nets cut at the layout {len(cut_nets)}",
        "eco_cones: cone cells by master: " + " ".join(f"{m}={c}" for m, c in sorted(masters.items())),
        f"eco_cones: cells to add {len(copied) + ties + len(added)}",
    ]
    Path(arguments.report).write_text("\n".join(report) + "\n")
    print("\n".join(report))


if __name__ == "__main__":
    main()
