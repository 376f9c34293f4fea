#!/usr/bin/env python3
"""Writes one flat SPEF of the top with the partition's SPEF in each of its instances."""
import argparse
import os
import sys

HEADER = ("*SPEF", "*DESIGN", "*DATE", "*VENDOR", "*PROGRAM", "*VERSION", "*DESIGN_FLOW",
          "*DIVIDER", "*DELIMITER", "*BUS_DELIMITER", "*T_UNIT", "*C_UNIT", "*R_UNIT", "*L_UNIT")
MATCHED = ("*DESIGN_FLOW", "*DIVIDER", "*DELIMITER", "*BUS_DELIMITER",
           "*T_UNIT", "*C_UNIT", "*R_UNIT", "*L_UNIT")


class StitchError(Exception):
    pass


class Net:
    __slots__ = ("token", "name", "total", "line", "conn", "caps", "res", "ports", "top_id")

    def __init__(self, token, name, total, line):
        self.token = token
        self.name = name
        self.total = total
        self.line = line
        self.conn = []
        self.caps = []
        self.res = []
        self.ports = []
        self.top_id = 0


def unit_value(text):
    value, _, unit = text.partition(" ")
    return float(value), unit.strip().upper()


class Spef:
    def __init__(self, path):
        self.path = path
        self.header = {}
        self.header_lines = []
        self.names = {}
        self.ports = {}
        self.port_lines = []
        self.nets = []
        try:
            with open(path) as handle:
                lines = handle.read().split("\n")
        except OSError as error:
            raise StitchError(f"cannot read {path}: {error.strerror}")
        self.parse(lines)

    def where(self, number):
        return f"{os.path.basename(self.path)} line {number}"

    def resolve(self, token, number):
        if token.startswith("*"):
            name = self.names.get(token)
            if name is None:
                raise StitchError(f"{self.where(number)}: no name map entry {token}")
            return name
        return token

    def parse(self, lines):
        section = "header"
        net = None
        delimiter = ":"
        for number, line in enumerate(lines, 1):
            text = line.strip()
            if not text or text.startswith("//"):
                continue
            words = text.split()
            keyword = words[0]

            if keyword == "*NAME_MAP":
                section = "names"
            elif keyword == "*PORTS":
                section = "ports"
            elif keyword == "*D_NET":
                if net is not None or len(words) != 3:
                    raise StitchError(f"{self.where(number)}: unparsed line '{text}'")
                net = Net(words[1], self.resolve(words[1], number), self.number(words[2], number), number)
                section = "net"
            elif keyword in ("*CONN", "*CAP", "*RES"):
                if net is None or len(words) != 1:
                    raise StitchError(f"{self.where(number)}: unparsed line '{text}'")
                section = keyword
            elif keyword == "*END":
                if net is None or len(words) != 1:
                    raise StitchError(f"{self.where(number)}: unparsed line '{text}'")
                self.nets.append(net)
                net = None
                section = "between"
            elif section == "header" and keyword in HEADER:
                self.header[keyword] = text[len(keyword):].strip()
                self.header_lines.append(text)
                if keyword == "*DELIMITER":
                    delimiter = self.header[keyword]
            elif section == "names" and len(words) == 2 and keyword.startswith("*") and keyword[1:].isdigit():
                if keyword in self.names:
                    raise StitchError(f"{self.where(number)}: name map entry {keyword} given twice")
                self.names[keyword] = words[1]
            elif section == "ports" and len(words) >= 2 and words[1] in ("I", "O", "B"):
                self.ports[self.resolve(keyword, number)] = number
                self.port_lines.append(text)
            elif section == "*CONN" and keyword in ("*P", "*I") and len(words) >= 3:
                if keyword == "*P":
                    net.ports.append(self.resolve(words[1], number))
                else:
                    self.resolve(words[1].partition(delimiter)[0], number)
                net.conn.append((number, words))
            elif section == "*CAP" and len(words) in (3, 4):
                self.number(words[-1], number)
                net.caps.append((number, text))
                self.note_ids(net, words[1:-1], delimiter, number)
            elif section == "*RES" and len(words) == 4:
                self.number(words[-1], number)
                net.res.append((number, text))
                self.note_ids(net, words[1:-1], delimiter, number)
            else:
                raise StitchError(f"{self.where(number)}: unparsed line '{text}'")
        if net is not None:
            raise StitchError(f"{self.where(net.line)}: net {net.name} has no *END")
        for keyword in HEADER:
            if keyword not in self.header:
                raise StitchError(f"{os.path.basename(self.path)}: no {keyword} line")
        if self.header["*DIVIDER"] != "/" or self.header["*DELIMITER"] != ":":
            raise StitchError(f"{os.path.basename(self.path)}: divider and delimiter must be / and :")

    def port_node(self, token):
        name = self.names.get(token, token) if token.startswith("*") else token
        return name if ":" not in token and name in self.ports else None

    def number(self, text, number):
        try:
            return float(text)
        except ValueError:
            raise StitchError(f"{self.where(number)}: no value in '{text}'")

    def note_ids(self, net, nodes, delimiter, number):
        prefix = net.token + delimiter
        for node in nodes:
            if node.startswith("*") and node.partition(delimiter)[0] not in self.names:
                raise StitchError(f"{self.where(number)}: no name map entry {node.partition(delimiter)[0]}")
            if node.startswith(prefix):
                suffix = node[len(prefix):]
                if suffix.isdigit() and int(suffix) > net.top_id:
                    net.top_id = int(suffix)


def stitch(top, partition, instances, out):
    for keyword in MATCHED:
        if keyword in ("*T_UNIT", "*C_UNIT", "*R_UNIT", "*L_UNIT"):
            same = unit_value(top.header[keyword]) == unit_value(partition.header[keyword])
        else:
            same = top.header[keyword] == partition.header[keyword]
        if not same:
            raise StitchError(f"{keyword} differs: '{top.header[keyword]}' in the top, "
                              f"'{partition.header[keyword]}' in the partition")
    design = partition.header["*DESIGN"].strip('"')

    # partition instances by their token in the top's name map
    instance_tokens = {}
    for token, name in top.names.items():
        if name in instances:
            if name in instance_tokens.values():
                raise StitchError(f"instance {name} has two entries in the top's name map")
            instance_tokens[token] = name
    for name in instances:
        if name not in instance_tokens.values():
            raise StitchError(f"instance {name} is not in the top's name map")

    # boundary nets of the partition by port, and the top's nets at each
    # instance pin
    inner = {}
    for net in partition.nets:
        if len(net.ports) > 1:
            raise StitchError(f"partition net {net.name} reaches {len(net.ports)} ports, "
                              "and a net through the partition cannot be joined")
        if net.ports:
            inner[net.ports[0]] = net
    outer = {}
    pins_of = {}
    for net in top.nets:
        for number, words in net.conn:
            if words[0] != "*I":
                continue
            pin_token = words[1]
            owner, _, pin = pin_token.rpartition(":")
            cell = words[words.index("*D") + 1] if "*D" in words else ""
            if owner in instance_tokens:
                if cell != design:
                    raise StitchError(f"{top.where(number)}: {instance_tokens[owner]} is a {cell}, "
                                      f"not {design}")
                key = (owner, pin)
                if key in outer:
                    raise StitchError(f"{top.where(number)}: pin {instance_tokens[owner]}:{pin} "
                                      "is on two nets")
                outer[key] = net
                pins_of.setdefault(net.token, []).append(key)
            elif cell == design:
                raise StitchError(f"{top.where(number)}: instance {top.resolve(owner, number)} of "
                                  f"{design} is not among the stitched instances")
    for owner, name in sorted(instance_tokens.items(), key=lambda item: item[1]):
        for port, net in inner.items():
            if (owner, port) not in outer:
                raise StitchError(f"boundary net {name}/{port} is in the partition's SPEF "
                                  "and not in the top's")
        for (other, pin), net in outer.items():
            if other == owner and pin not in inner:
                raise StitchError(f"boundary net {net.name} at {name}:{pin} is in the top's SPEF "
                                  "and not in the partition's")

    # new name map indices: the top's as they are, then each instance's
    # partition entries above them
    top_last = max((int(token[1:]) for token in top.names), default=0)
    part_last = max((int(token[1:]) for token in partition.names), default=0)
    order = sorted(instance_tokens.items(), key=lambda item: instances.index(item[1]))
    base = {owner: top_last + position * part_last for position, (owner, _) in enumerate(order)}

    # each joined net takes the partition's subnodes above its own, so that
    # the timer finds them on the top's net
    joined = {}
    offsets = {}
    for net in top.nets:
        parts = pins_of.get(net.token)
        if not parts:
            continue
        parts.sort(key=lambda key: (instances.index(instance_tokens[key[0]]), key[1]))
        offset = net.top_id
        for owner, pin in parts:
            offsets[(owner, inner[pin].token)] = (net.token, offset)
            offset += inner[pin].top_id
        joined[net.token] = parts

    figures = {"joined": len(joined), "pins": len(outer), "inner": len(partition.nets) - len(inner), "grounded": 0}

    def renamer(owner):
        cache = {}
        prefix = top.names[owner] + "/"
        start = base[owner]

        def rename(token):
            found = cache.get(token)
            if found is not None:
                return found
            name, delimiter, suffix = token.partition(":")
            port = partition.port_node(token)
            if port is not None:
                found = f"{owner}:{port}"
            elif delimiter and suffix.isdigit() and (owner, name) in offsets:
                net_token, offset = offsets[(owner, name)]
                found = f"{net_token}:{int(suffix) + offset}"
            elif name.startswith("*"):
                if name not in partition.names:
                    raise StitchError(f"partition node {token} has no name map entry")
                found = f"*{start + int(name[1:])}{delimiter}{suffix}"
            else:
                found = f"{prefix}{token}"
            cache[token] = found
            return found
        return rename

    with open(out + ".new", "w") as handle:
        write = handle.write
        for line in top.header_lines:
            write(line + "\n")

        write("\n*NAME_MAP\n")
        for token, name in top.names.items():
            write(f"{token} {name}\n")
        for owner, name in order:
            start = base[owner]
            for token, inner_name in partition.names.items():
                write(f"*{start + int(token[1:])} {name}/{inner_name}\n")

        write("\n*PORTS\n")
        for line in top.port_lines:
            write(line + "\n")

        renamers = {owner: renamer(owner) for owner, _ in order}
        for net in top.nets:
            parts = joined.get(net.token)
            if parts is None:
                write_net(write, net.token, net.total, [words for _, words in net.conn],
                          [text.split() for _, text in net.caps], [text.split() for _, text in net.res])
                continue
            total = net.total
            conn = [words for _, words in net.conn
                    if not (words[0] == "*I" and words[1].rpartition(":")[0] in instance_tokens)]
            caps = [text.split() for _, text in net.caps]
            res = [text.split() for _, text in net.res]
            for owner, pin in parts:
                rename = renamers[owner]
                part = inner[pin]
                total += part.total
                own_pins = {words[1] for _, words in part.conn if words[0] == "*I"}
                conn.extend(["*I", rename(words[1])] + words[2:] for _, words in part.conn if words[0] == "*I")
                for number, text in part.caps:
                    words = text.split()
                    if len(words) == 4:
                        first, second = (node in own_pins or partition.port_node(node) == pin
                                         or node.startswith(part.token + ":") for node in words[1:3])
                        if not first and not second:
                            raise StitchError(f"{partition.where(number)}: coupling capacitor "
                                              f"{words[0]} has no node on net {part.name}")
                        node = words[1] if first else words[2]
                        if node in own_pins:
                            # the timer takes a cell pin inside the partition for the inner net
                            # and drops a coupling capacitor there, so it goes to ground
                            figures["grounded"] += 1
                            caps.append([words[0], rename(node), words[3]])
                            continue
                    caps.append([words[0]] + [rename(node) for node in words[1:-1]] + [words[-1]])
                for _, text in part.res:
                    words = text.split()
                    res.append([words[0], rename(words[1]), rename(words[2]), words[3]])
            write_net(write, net.token, total, conn, caps, res)

        for owner, name in order:
            rename = renamers[owner]
            for net in partition.nets:
                if net.ports:
                    continue
                conn = [["*I", rename(words[1])] + words[2:] for _, words in net.conn]
                caps = []
                for _, text in net.caps:
                    words = text.split()
                    caps.append([words[0]] + [rename(node) for node in words[1:-1]] + [words[-1]])
                res = []
                for _, text in net.res:
                    words = text.split()
                    res.append([words[0], rename(words[1]), rename(words[2]), words[3]])
                write_net(write, rename(net.token), net.total, conn, caps, res)
    os.replace(out + ".new", out)
    return figures


def write_net(write, token, total, conn, caps, res):
    write(f"\n*D_NET {token} {total:.7g}\n*CONN\n")
    for words in conn:
        write(" ".join(words) + "\n")
    write("*CAP\n")
    for index, words in enumerate(caps, 1):
        write(f"{index} {' '.join(words[1:])}\n")
    write("*RES\n")
    for index, words in enumerate(res, 1):
        write(f"{index} {' '.join(words[1:])}\n")
    write("*END\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True)
    parser.add_argument("--partition", required=True)
    parser.add_argument("--instance", action="append", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    try:
        if len(set(args.instance)) != len(args.instance):
            raise StitchError("an instance is named twice")
        top = Spef(args.top)
        partition = Spef(args.partition)
        figures = stitch(top, partition, args.instance, args.out)
    except StitchError as error:
        if os.path.exists(args.out + ".new"):
            os.remove(args.out + ".new")
        print(f"FAIL  spef_stitch  {error}")
        sys.exit(1)
    print(f"pass  spef_stitch  {len(top.nets)} nets of the top, {figures['joined']} of them joined to "
          f"the partition at {figures['pins']} pins, {figures['inner']} "
          f"inner nets in each of {len(args.instance)} instances, {figures['grounded']} coupling "
          "capacitors at partition cell pins written to ground")


if __name__ == "__main__":
    main()
