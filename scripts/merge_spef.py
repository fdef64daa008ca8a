#!/usr/bin/env python3
"""Parasitics of a top and its hardened blocks for one flat timing session.

OpenSTA, given the top's SPEF and a block's SPEF read with -path, keeps only
part of a net that crosses the block's edge: the block's network and the
top's network of that net are keyed to the same flat net, the later read
replaces the earlier, and a coupling capacitance between two of the block's
port nets that the SPEF lists with the other net's node first is lost
(tests/test_merge_spef.py shows the coupling on a small chip).

This script writes two files that avoid both:
  * the top's SPEF with each net that reaches a block pin joined to the
    block's network of that port: the block's nodes are renamed into the top
    net, its port node and the top's pin node become one inner node, and its
    pins are named through the block instance (u_tile7/output821:Y);
  * the block's SPEF without its port nets, read once for each instance
    with -path.
Every coupling capacitance becomes a grounded capacitance on the net's own
node at its full value, which is what OpenSTA's read_spef does by default
(a coupling factor of 1), so nets away from the edge time as before.

usage: merge_spef.py TOP_SPEF BLOCK_SPEF BLOCK_CELL OUT_TOP OUT_BLOCK
Exits 1 with a message on anything it cannot place.
"""
import os
import sys

PROGRAM = '*PROGRAM "scripts/merge_spef.py"'


class SpefError(Exception):
    pass


def read_sections(path):
    """(header lines, [net blocks]) where a net block is a list of lines from
    *D_NET to *END."""
    header = []
    nets = []
    block = None
    with open(path) as handle:
        for number, raw in enumerate(handle, 1):
            line = raw.rstrip("\n")
            if block is None:
                if line.startswith("*D_NET"):
                    block = [line]
                elif line.startswith("*R_NET"):
                    raise SpefError(f"{path}:{number}: reduced nets (*R_NET) are not handled")
                else:
                    header.append(line)
            else:
                block.append(line)
                if line.startswith("*END"):
                    nets.append(block)
                    block = None
    if block is not None:
        raise SpefError(f"{path}: the last net has no *END")
    if not any(line.startswith("*SPEF") for line in header):
        raise SpefError(f"{path}: no *SPEF header, not a SPEF file")
    return header, nets


def name_map(header, path):
    names = {}
    inside = False
    for line in header:
        if line.startswith("*NAME_MAP"):
            inside = True
            continue
        if inside:
            if not line.strip():
                continue
            parts = line.split()
            if len(parts) == 2 and parts[0][1:].isdigit():
                names[parts[0]] = parts[1]
            else:
                break
    return names


def number(word, line):
    try:
        return float(word)
    except ValueError:
        raise SpefError(f"cannot read '{line}'") from None


class Net:
    """One *D_NET block, parsed."""

    def __init__(self, lines, path):
        head = lines[0].split()
        if len(head) != 3:
            raise SpefError(f"{path}: cannot read net header '{lines[0]}'")
        self.name = head[1]
        self.conn = []   # (kind, node, rest tokens)
        self.caps = []   # (node, other node or None, value)
        self.res = []    # (node, node, value)
        section = None
        for line in lines[1:]:
            words = line.split()
            if not words:
                continue
            if words[0] in ("*CONN", "*CAP", "*RES", "*INDUC"):
                section = words[0]
                continue
            if words[0] == "*END":
                break
            if section == "*CONN":
                if words[0] not in ("*P", "*I") or len(words) < 3:
                    raise SpefError(f"{path}: net {self.name}: cannot read '{line}'")
                self.conn.append((words[0], words[1], words[2:]))
            elif section == "*CAP":
                if len(words) == 3:
                    self.caps.append((words[1], None, number(words[2], line)))
                elif len(words) == 4:
                    self.caps.append((words[1], words[2], number(words[3], line)))
                else:
                    raise SpefError(f"{path}: net {self.name}: cannot read '{line}'")
            elif section == "*RES":
                if len(words) != 4:
                    raise SpefError(f"{path}: net {self.name}: cannot read '{line}'")
                self.res.append((words[1], words[2], number(words[3], line)))
            else:
                raise SpefError(f"{path}: net {self.name}: cannot read '{line}'")
        self.pins = {node for kind, node, rest in self.conn}

    def own(self, node):
        return node in self.pins or node.startswith(self.name + ":")

    def grounded(self, path):
        """[(node, value)]: couplings moved onto the net's own node"""
        caps = []
        for node, other, value in self.caps:
            if other is None:
                caps.append((node, value))
            elif self.own(node):
                caps.append((node, value))
            elif self.own(other):
                caps.append((other, value))
            else:
                raise SpefError(f"{path}: net {self.name}: coupling {node} {other} touches neither of its nodes")
        return caps


def write_net(out, name, conn, caps, res):
    total = sum(value for node, value in caps)
    out.write(f"*D_NET {name} {total:.6g}\n*CONN\n")
    for kind, node, rest in conn:
        out.write(f"{kind} {node} {' '.join(rest)}\n")
    out.write("*CAP\n")
    for index, (node, value) in enumerate(caps, 1):
        out.write(f"{index} {node} {value:.6g}\n")
    if res:
        out.write("*RES\n")
        for index, (a, b, value) in enumerate(res, 1):
            out.write(f"{index} {a} {b} {value:.6g}\n")
    out.write("*END\n\n")


def write_header(out, header):
    for line in header:
        out.write((PROGRAM if line.startswith("*PROGRAM") else line) + "\n")


def merge(top_path, block_path, block_cell, out_top_path, out_block_path):
    top_header, top_nets = read_sections(top_path)
    block_header, block_nets = read_sections(block_path)
    top_names = name_map(top_header, top_path)
    block_names = name_map(block_header, block_path)

    # the block's port nets, by port name, and the rest written out
    ports = {}
    with open(out_block_path + ".partial", "w") as out:
        write_header(out, block_header)
        for lines in block_nets:
            net = Net(lines, block_path)
            names = [node for kind, node, rest in net.conn if kind == "*P"]
            if len(names) > 1:
                raise SpefError(f"{block_path}: net {net.name} reaches ports {', '.join(names)}, which the top would have to join")
            if names:
                ports[names[0]] = net
            else:
                write_net(out, net.name, net.conn, net.grounded(block_path), net.res)
    if not ports:
        raise SpefError(f"{block_path}: no net reaches a port")

    def block_node(node, prefix):
        """a block node named through the instance"""
        if node.startswith("*"):
            head, sep, tail = node.partition(":")
            if head not in block_names:
                raise SpefError(f"{block_path}: {head} is not in the name map")
            return f"{prefix}/{block_names[head]}{sep}{tail}"
        return f"{prefix}/{node}"

    joined = 0
    missing = []
    with open(out_top_path + ".partial", "w") as out:
        write_header(out, top_header)
        for lines in top_nets:
            net = Net(lines, top_path)
            conn = []
            caps = net.grounded(top_path)
            res = list(net.res)
            rename = {}
            splices = 0
            for kind, node, rest in net.conn:
                if kind == "*I" and "*D" in rest and rest[rest.index("*D") + 1:rest.index("*D") + 2] == [block_cell]:
                    head, sep, port = node.partition(":")
                    if head not in top_names:
                        raise SpefError(f"{top_path}: {head} is not in the name map")
                    prefix = top_names[head]
                    splices += 1
                    junction = f"{net.name}:{10000000 * splices}"
                    rename[node] = junction
                    inner = ports.get(port)
                    if inner is None:
                        # a block port that no block net reaches: its pin
                        # stays a node of the top's net only
                        missing.append(f"{prefix}/{port}")
                        continue
                    joined += 1
                    mapping = {port: junction}

                    def place(item, inner=inner, prefix=prefix, mapping=mapping, base=10000000 * splices):
                        if item in mapping:
                            return mapping[item]
                        if item.startswith(inner.name + ":"):
                            index = item[len(inner.name) + 1:]
                            if not index.isdigit():
                                raise SpefError(f"{block_path}: net {inner.name}: node {item} has no number")
                            return f"{net.name}:{base + int(index)}"
                        if item in inner.pins:
                            return block_node(item, prefix)
                        raise SpefError(f"{block_path}: net {inner.name}: node {item} is not its own")

                    for inner_kind, inner_node, inner_rest in inner.conn:
                        if inner_kind == "*I":
                            conn.append(("*I", block_node(inner_node, prefix), inner_rest))
                    caps += [(place(item), value) for item, value in inner.grounded(block_path)]
                    res += [(place(a), place(b), value) for a, b, value in inner.res]
                else:
                    conn.append((kind, node, rest))
            if rename:
                caps = [(rename.get(node, node), value) for node, value in caps]
                res = [(rename.get(a, a), rename.get(b, b), value) for a, b, value in res]
            write_net(out, net.name, conn, caps, res)
    if not joined:
        raise SpefError(f"{top_path}: no net reaches a {block_cell} pin")
    os.replace(out_block_path + ".partial", out_block_path)
    os.replace(out_top_path + ".partial", out_top_path)
    return joined, len(ports), missing


def main(argv):
    if len(argv) != 6:
        print(__doc__.strip().splitlines()[-2], file=sys.stderr)
        return 2
    try:
        joined, ports, missing = merge(*argv[1:])
    except (OSError, ValueError, SpefError) as error:
        print(f"merge_spef: {error}", file=sys.stderr)
        return 1
    print(f"merge_spef: {joined} block pins joined to their port nets ({ports} port nets in the block), "
          f"{len(missing)} block pins without a port net")
    for name in missing[:20]:
        print(f"merge_spef: no port net: {name}")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
