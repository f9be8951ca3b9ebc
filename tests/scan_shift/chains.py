#!/usr/bin/env python3
import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

TOKEN = re.compile(
    r"(?P<skip>\s+|//[^\n]*|/\*.*?\*/|\(\*.*?\*\))"
    r"|(?P<word>\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)"
    r"|(?P<mark>\S)",
    re.S,
)


class Netlist:
    def __init__(self, text):
        self.text = text
        self.module = None
        self.ports = []
        self.instances = {}
        self.loads = defaultdict(list)
        self.aliases = defaultdict(list)
        self.unread = []
        self.parse()

    def tokens(self):
        for match in TOKEN.finditer(self.text):
            if match.lastgroup != "skip":
                yield match.group(), match.start(), match.end()

    def parse(self):
        stream = self.tokens()

        def statement(first):
            words = [first]
            for token in stream:
                words.append(token)
                if token[0] == ";":
                    return words
            raise ValueError("netlist ends inside a statement")

        for token in stream:
            word = token[0]
            if word == "module":
                words = statement(token)
                self.module = words[1][0]
            elif word in ("input", "output", "inout"):
                self.read_port(statement(token))
            elif word in ("wire", "tri", "supply0", "supply1"):
                statement(token)
            elif word == "assign":
                self.read_assign(statement(token))
            elif word == "endmodule":
                break
            else:
                self.read_instance(statement(token))

    def read_port(self, words):
        direction = words[0][0]
        names = [w[0] for w in words[1:-1]]
        width = 1
        low = 0
        if names and names[0] == "[":
            close = names.index("]")
            high, low = int(names[1]), int(names[3])
            width = abs(high - low) + 1
            low = min(high, low)
            names = names[close + 1:]
        for name in names:
            if name != ",":
                self.ports.append((direction, name, width, low))

    def read_assign(self, words):
        text = [w[0] for w in words[1:-1]]
        if "=" not in text or "{" in text or ":" in text:
            self.unread.append(" ".join(text))
            return
        split = text.index("=")
        self.aliases["".join(text[split + 1:])].append("".join(text[:split]))

    def read_instance(self, words):
        master, name = words[0][0], words[1][0]
        pins = {}
        spans = {}
        index = 3
        while index < len(words) and words[index][0] == ".":
            pin = words[index + 1][0]
            depth = 0
            start = index + 3
            index = start
            while True:
                mark = words[index][0]
                if mark == "(":
                    depth += 1
                elif mark == ")":
                    if depth == 0:
                        break
                    depth -= 1
                index += 1
            net = "".join(w[0] if not w[0].startswith("\\") else w[0] + " " for w in words[start:index]).strip()
            if net:
                pins[pin] = net
                spans[pin] = (words[start][1], words[index - 1][2]) if index > start else None
                self.loads[net].append((name, pin))
            index += 1
            if words[index][0] == ",":
                index += 1
        self.instances[name] = (master, pins, spans)

    def kind(self, name):
        master = self.instances[name][0]
        if master.startswith(("BUF", "HB")):
            return "buffer"
        if master.startswith(("INV", "CKINV")):
            return "inverter"
        if master.startswith("SDF"):
            return "scan_flop"
        return "other"

    def reach(self, net):
        """scan inputs and ports reached from net through buffers and inverters, with the inversions on the way"""
        found = []
        pending = [(net, 0)]
        seen = set()
        while pending:
            current, inversions = pending.pop()
            if current in seen:
                continue
            seen.add(current)
            for alias in self.aliases.get(current, []):
                pending.append((alias, inversions))
                found.append(("port", alias, inversions))
            found.append(("port", current, inversions))
            for name, pin in self.loads.get(current, []):
                kind = self.kind(name)
                output = self.instances[name][1].get("Y")
                if kind in ("buffer", "inverter") and pin == "A" and output:
                    pending.append((output, inversions + (kind == "inverter")))
                elif kind == "scan_flop" and pin == "SI":
                    found.append(("flop", name, inversions))
        return found


def bare(name):
    return name.replace("\\", "").strip()


def trace(netlist, chain, stop_ports):
    """follows chain from scan_in[chain] to scan_out[chain]; returns flops, link inversions and faults"""
    flops = []
    inversions = 0
    faults = []
    visited = set()
    net = f"scan_in[{chain}]"
    while True:
        targets = netlist.reach(net)
        flops_next = [t for t in targets if t[0] == "flop"]
        ports = [t for t in targets if t[0] == "port" and t[1] in stop_ports]
        if len(flops_next) > 1:
            faults.append(f"fork after position {len(flops) - 1} into {len(flops_next)} scan inputs")
        if flops_next:
            _, name, links = flops_next[0]
            if name in visited:
                faults.append(f"loop back to {bare(name)} after position {len(flops) - 1}")
                return flops, inversions, faults
            visited.add(name)
            flops.append(name)
            inversions += links
            net = netlist.instances[name][1].get("QN")
            if net is None:
                faults.append(f"{bare(name)} has no QN net")
                return flops, inversions, faults
            continue
        expected = f"scan_out[{chain}]"
        if any(p[1] == expected for p in ports):
            inversions += [p for p in ports if p[1] == expected][0][2]
        elif ports:
            faults.append(f"ends on {ports[0][1]} instead of {expected}")
        else:
            faults.append(f"ends after position {len(flops) - 1} without reaching {expected}")
        return flops, inversions, faults


def read_listing(path):
    chains = defaultdict(list)
    clocks = {}
    with open(path) as listing:
        header = listing.readline().rstrip("\n").split("\t")
        if header != ["chain", "clock", "position", "flop"]:
            raise ValueError(f"{path}: unexpected header {header}")
        for line in listing:
            chain, clock, position, flop = line.rstrip("\n").split("\t")
            chain = int(chain)
            if int(position) != len(chains[chain]):
                raise ValueError(f"{path}: chain {chain} position {position} out of order")
            chains[chain].append(bare(flop))
            clocks[chain] = clock
    return chains, clocks


def break_link(netlist, order, chain, kind):
    """bypass: the middle flop takes the SI net of the flop in front of it, which drops out of the chain.
    open: the middle flop's SI is left unknown."""
    if len(order) < 3:
        raise ValueError(f"chain {chain} is too short to break")
    middle = order[len(order) // 2]
    skipped = order[len(order) // 2 - 1]
    if kind == "bypass":
        feed = netlist.instances[skipped][1]["SI"]
        if feed.startswith("\\"):
            feed += " "
        change = f"SI of {bare(middle)} now takes the SI net of {bare(skipped)}"
    else:
        feed = "1'bx"
        change = f"SI of {bare(middle)} is unknown"
    start, end = netlist.instances[middle][2]["SI"]
    return netlist.text[:start] + feed + netlist.text[end:], change


def harness(netlist, lengths, inverted):
    lines = []
    for direction, name, width, low in netlist.ports:
        kind = "logic" if direction == "input" else "wire"
        vector = f" [{low + width - 1}:{low}]" if width > 1 or low else ""
        lines.append(f"{kind}{vector} {name};")
    lines.append("")
    connections = ",\n".join(f"  .{name}({name})" for _, name, _, _ in netlist.ports)
    lines.append(f"{netlist.module} u_dut (\n{connections}\n);")
    lines.append("")
    lines.append(f"localparam int chain_count = {len(lengths)};")
    lines.append(f"localparam int chain_length [chain_count] = '{{{', '.join(map(str, lengths))}}};")
    lines.append(f"localparam bit chain_inverted [chain_count] = '{{{', '.join(str(int(i)) for i in inverted)}}};")
    lines.append("")
    lines.append("task automatic clear_inputs;")
    for direction, name, _, _ in netlist.ports:
        if direction == "input":
            lines.append(f"  {name} = '0;")
    lines.append("endtask")
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--listing", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--break", dest="broken", type=int, metavar="CHAIN")
    parser.add_argument("--open", dest="opened", type=int, metavar="CHAIN")
    args = parser.parse_args()
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)

    netlist = Netlist(Path(args.netlist).read_text())
    listing, clocks = read_listing(args.listing)
    for statement in netlist.unread:
        print(f"unread assignment: {statement}")
    if netlist.unread:
        return 2

    # a broken chain is made in a copy, which is read back
    for chain, kind in ((args.broken, "bypass"), (args.opened, "open")):
        if chain is None:
            continue
        if chain not in listing:
            print(f"no chain {chain} in {args.listing}")
            return 2
        names = {bare(n): n for n in netlist.instances}
        order = [names[f] for f in listing[chain]]
        text, change = break_link(netlist, order, chain, kind)
        (out / "netlist.v").write_text(text)
        print(f"broken chain {chain}: {change}")
        netlist = Netlist(text)

    scan_flops = {n for n in netlist.instances if netlist.kind(n) == "scan_flop"}
    ports = {f"{name}[{low + bit}]" if width > 1 or low else name
             for direction, name, width, low in netlist.ports if direction == "output"
             for bit in range(width)}
    chain_count = len([p for p in ports if p.startswith("scan_out[")])
    if chain_count == 0 or sorted(listing) != list(range(chain_count)):
        print(f"listing has chains {sorted(listing)}, netlist has {chain_count} scan outputs")
        return 2

    # static trace against the listing
    static_faults = 0
    on_chain = set()
    lengths = []
    inverted = []
    with open(out / "chains.tsv", "w") as report:
        report.write("chain\tclock\tlisted\ttraced\tlink_inversions\tinverted\tfaults\n")
        for chain in range(chain_count):
            flops, inversions, faults = trace(netlist, chain, ports)
            traced = [bare(f) for f in flops]
            on_chain.update(flops)
            if traced != listing[chain]:
                mismatch = next((i for i, (a, b) in enumerate(zip(traced, listing[chain])) if a != b),
                                min(len(traced), len(listing[chain])))
                faults.append(f"netlist order leaves the listing at position {mismatch}")
            length = len(listing[chain])
            lengths.append(length)
            inverted.append((length + inversions) % 2 == 1)
            static_faults += len(faults)
            report.write(f"{chain}\t{clocks[chain]}\t{length}\t{len(traced)}\t{inversions}\t"
                         f"{int(inverted[-1])}\t{'; '.join(faults)}\n")
            verdict = "pass" if not faults else "FAIL, " + "; ".join(faults)
            print(f"trace chain {chain} ({clocks[chain]}): listed {length}, traced {len(traced)}, "
                  f"link inversions {inversions}: {verdict}")
    plain_flops = [n for n in netlist.instances if netlist.instances[n][0].startswith(("DFF", "DHL", "DLL"))]
    if plain_flops:
        print(f"trace: {len(plain_flops)} flops and latches without scan input stay off the chains")
    outside = scan_flops - on_chain
    if outside:
        static_faults += 1
        print(f"trace: {len(outside)} scan flops on no chain, first {bare(sorted(outside)[0])}")

    (out / "harness.svh").write_text(harness(netlist, lengths, inverted))
    print(f"trace: {len(scan_flops)} scan flops, {static_faults} faults")
    return 1 if static_faults else 0


if __name__ == "__main__":
    sys.exit(main())
