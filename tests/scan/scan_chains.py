#!/usr/bin/env python3
"""Scan chain lengths of a placed netlist, traced back from each scan-out mux to its scan_in pad."""
import argparse
import re
import sys
from pathlib import Path

CHAINS = 3
SCAN_FLOP = re.compile(r"^sg13g2_sdf")
BUFFER = re.compile(r"^sg13g2_(buf|dlygate)")
INVERTER = re.compile(r"^sg13g2_inv")
LATCH = re.compile(r"^sg13g2_dl[lh]")
STATEMENT_SKIP = ("module", "endmodule", "input", "output", "inout", "wire", "reg", "supply0", "supply1")


class NetlistError(Exception):
    pass


def strip_comments(text):
    return re.sub(r"//[^\n]*|/\*.*?\*/", " ", text, flags=re.S)


def output_pins(model_files):
    """Output pin names of every cell, from the kit's Verilog models."""
    outputs = {}
    for path in model_files:
        text = strip_comments(Path(path).read_text(errors="replace"))
        for match in re.finditer(r"\bmodule\s+(\w+)\b(.*?)\bendmodule\b", text, flags=re.S):
            names = set()
            for declaration in re.finditer(r"\boutput\b([^;]*);", match.group(2)):
                body = re.sub(r"\[[^\]]*\]", " ", declaration.group(1))
                body = re.sub(r"\b(wire|reg|logic)\b", " ", body)
                names.update(name.strip() for name in body.split(",") if name.strip())
            outputs[match.group(1)] = names
    return outputs


def net_name(text):
    text = text.strip()
    if text.startswith("\\"):
        return text[1:].strip()
    return text


def read_pins(name, body):
    """Pin connections: pin -> net, or a list of nets for a concatenation."""
    pins = {}
    tokens = re.findall(r"\\\S+|[(){},.]|[^\s(){},.]+", body)
    position = 0

    def expect(token):
        nonlocal position
        if position >= len(tokens) or tokens[position] != token:
            raise NetlistError(f"cannot parse the pins of {name} near token {position}")
        position += 1

    while position < len(tokens):
        expect(".")
        pin = tokens[position]
        position += 1
        expect("(")
        if tokens[position] == "{":
            position += 1
            nets = []
            while tokens[position] != "}":
                nets.append(net_name(tokens[position]))
                position += 1
                if tokens[position] == ",":
                    position += 1
            position += 1
            pins[pin] = nets
        elif tokens[position] != ")":
            pins[pin] = net_name(tokens[position])
            position += 1
        expect(")")
        if position < len(tokens):
            expect(",")
    return pins


def read_netlist(path):
    """Instances of the netlist's only module: name -> (master, {pin: net})."""
    text = strip_comments(Path(path).read_text())
    if text.count("endmodule") != 1:
        raise NetlistError(f"{path}: expected one flat module")
    instances = {}
    aliases = {}
    # Escaped names end at white space and may hold ';', so statements are split outside them.
    for statement in re.split(r";(?=\s)", text):
        statement = " ".join(statement.split())
        if not statement or statement.split()[0] in STATEMENT_SKIP:
            continue
        if statement.startswith("assign "):
            match = re.fullmatch(r"assign (.+?) = (.+)", statement)
            if not match:
                raise NetlistError(f"cannot parse: {statement[:120]}")
            aliases[net_name(match.group(1))] = net_name(match.group(2))
            continue
        match = re.fullmatch(r"(\w+) (\\\S+|\w+) \((.*)\)", statement)
        if not match:
            raise NetlistError(f"cannot parse: {statement[:120]}")
        master, name, body = match.groups()
        instances[net_name(name)] = (master, read_pins(name, body))
    if "endmodule" in text and not instances:
        raise NetlistError(f"{path}: no instances")
    return instances, aliases


def trace(chain, instances, drivers, aliases):
    """Follow chain's scan-out mux input back to its scan_in pad: flops, lockup latches and parity."""
    mux = f"u_scan_out_mux_{chain}"
    pad = f"u_pad_scan_in_{chain}"
    if mux not in instances or "A1" not in instances[mux][1]:
        raise NetlistError(f"{mux} or its input A1 is missing")
    net = instances[mux][1]["A1"]
    length = 0
    invert = 0
    latches = 0
    seen = set()
    flops = []
    while True:
        while net in aliases:
            net = aliases[net]
        if net in seen:
            raise NetlistError(f"chain {chain} loops at net {net}")
        seen.add(net)
        if net not in drivers:
            raise NetlistError(f"chain {chain}: net {net} has no driver, after {length} flops")
        if len(drivers[net]) > 1:
            raise NetlistError(f"chain {chain}: net {net} has several drivers")
        name, pin = drivers[net][0]
        master, pins = instances[name]
        if name == pad and pin == "p2c":
            return length, latches, invert, flops
        if SCAN_FLOP.match(master) and pin in ("Q", "Q_N"):
            length += 1
            invert ^= pin == "Q_N"
            flops.append(name)
            net = pins.get("SCD")
        elif LATCH.match(master) and pin == "Q":
            # A lockup latch holds the bit for half a cycle and adds no shift.
            latches += 1
            net = pins.get("D")
        elif BUFFER.match(master) and pin == "X":
            net = pins.get("A")
        elif INVERTER.match(master) and pin == "Y":
            invert ^= 1
            net = pins.get("A")
        else:
            raise NetlistError(f"chain {chain}: net {net} comes from {master} {name} pin {pin}, "
                               f"after {length} flops")
        if net is None:
            raise NetlistError(f"chain {chain}: {name} has an open input, after {length} flops")


def data_lines(chains):
    return [f"{chain} {length} {invert}" for chain, length, invert in chains]


def read_data(path):
    lines = Path(path).read_text().splitlines()
    return [line.strip() for line in lines if line.strip() and not line.startswith("#")]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("models", nargs="+", help="the kit's Verilog models, for pin directions")
    output = parser.add_mutually_exclusive_group()
    output.add_argument("--write", metavar="FILE", help="write the chain lengths for the bench")
    output.add_argument("--check", metavar="FILE", help="fail unless FILE lists the netlist's chains")
    args = parser.parse_args()

    try:
        outputs = output_pins(args.models)
        instances, aliases = read_netlist(args.netlist)
        drivers = {}
        for name, (master, pins) in instances.items():
            if master not in outputs:
                raise NetlistError(f"no model of {master} ({name})")
            for pin, nets in pins.items():
                if pin in outputs[master]:
                    for net in nets if isinstance(nets, list) else [nets]:
                        drivers.setdefault(net, []).append((name, pin))

        scan_flops = {name for name, (master, _) in instances.items() if SCAN_FLOP.match(master)}
        chained = set()
        chains = []
        for chain in range(CHAINS):
            length, latches, invert, flops = trace(chain, instances, drivers, aliases)
            if chained & set(flops):
                raise NetlistError(f"chain {chain} shares flops with another chain")
            chained |= set(flops)
            print(f"chain {chain}: {length} flops, {latches} lockup latches, inverted {invert}", file=sys.stderr)
            chains.append((chain, length, invert))
        if chained != scan_flops:
            missing = sorted(scan_flops - chained)
            raise NetlistError(f"{len(missing)} scan flops on no chain, such as {missing[0]}")
    except (NetlistError, OSError) as error:
        print(f"scan_chains: {error}", file=sys.stderr)
        return 1

    if args.write:
        header = [f"# written by tests/scan/scan_chains.py from {args.netlist}", "# chain flops inverted"]
        Path(args.write).write_text("\n".join(header + data_lines(chains)) + "\n")
    elif args.check:
        try:
            listed = read_data(args.check)
        except OSError as error:
            print(f"scan_chains: {error}", file=sys.stderr)
            return 1
        traced = data_lines(chains)
        if listed != traced:
            print(f"scan_chains: {args.check} lists {listed}, {args.netlist} has {traced}", file=sys.stderr)
            return 1
        print(f"{args.check} matches {args.netlist}", file=sys.stderr)
    else:
        print(" ".join(f"+chain_length_{chain}={length} +chain_invert_{chain}={invert}"
                       for chain, length, invert in chains))
    return 0


if __name__ == "__main__":
    sys.exit(main())
