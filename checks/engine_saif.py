#!/usr/bin/env python3
import argparse
import re
import sys

STATEMENT = re.compile(r"^\s*(\\\S+|[A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_]\w*)\s*\((.*)\)\s*$", re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(([^()]*)\)")
DECLARATION = re.compile(r"^\s*(input|output|inout|wire)\s+(\[(\d+):(\d+)\]\s*)?(.*)$", re.S)
ITEM = re.compile(r"^(\\\S+|[A-Za-z_][\w$]*)\s*(\[(\d+)(:(\d+))?\])?$")
CONSTANT = re.compile(r"^(\d+)'[bB]([01xXzZ]+)$")
KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "assign", "reg", "supply0", "supply1"}


def fail(message):
    print(f"FAIL engine_saif: {message}")
    sys.exit(1)


def bare(name):
    return name[1:] if name.startswith("\\") else name


def read_netlist(path, top):
    text = re.sub(r"//[^\n]*|/\*.*?\*/", "", open(path).read(), flags=re.S)
    match = re.search(r"\bmodule\s+" + re.escape(top) + r"\b(.*?)\bendmodule\b", text, re.S)
    if not match:
        fail(f"{path} has no module {top}")
    body = match.group(1)
    ranges = {}
    ports = []
    cells = []
    statements = body.split(";")
    for statement in statements[1:]:
        statement = statement.strip()
        if not statement:
            continue
        declaration = DECLARATION.match(statement)
        if declaration:
            kind, _, msb, lsb, names = declaration.groups()
            for name in names.split(","):
                name = bare(name.strip())
                if msb is not None:
                    ranges[name] = (int(msb), int(lsb))
                if kind != "wire":
                    ports.append(name)
            continue
        if statement.startswith("assign"):
            fail(f"{path} has an assign statement, which the pin map does not follow: {statement[:80]}")
        instance = STATEMENT.match(statement)
        if not instance or instance.group(1) in KEYWORDS:
            fail(f"{path}: cannot parse '{statement[:80]}'")
        cells.append((bare(instance.group(2)), CONNECTION.findall(instance.group(3))))
    return ranges, ports, cells


# The bits of a connection, most significant first: a net bit as (name, index or None) or a
# constant as "0" or "1".
def connection_bits(expression, ranges):
    expression = expression.strip()
    if not expression:
        return []
    if expression.startswith("{"):
        items = [item.strip() for item in expression.strip("{}").split(",")]
    else:
        items = [expression]
    bits = []
    for item in items:
        constant = CONSTANT.match(item)
        if constant:
            width, value = int(constant.group(1)), constant.group(2).lower()
            bits.extend(value.rjust(width, "0")[-width:])
            continue
        parsed = ITEM.match(item)
        if not parsed:
            fail(f"cannot parse the connection '{item}'")
        name = bare(parsed.group(1))
        if parsed.group(2):
            high = int(parsed.group(3))
            low = int(parsed.group(5)) if parsed.group(5) else high
        elif name in ranges:
            high, low = ranges[name]
        else:
            bits.append((name, None))
            continue
        step = -1 if high >= low else 1
        bits.extend((name, index) for index in range(high, low + step, step))
    return bits


def read_vcd(path, scopes, end_ps):
    wanted = {scope: {} for scope in scopes}
    scalars = {}
    vectors = {}
    count = 0
    stack = []
    timescale = None
    handle = open(path)
    header = []
    for line in handle:
        header.append(line)
        if "$enddefinitions" in line:
            break
    tokens = " ".join(header).split()
    position = 0
    while position < len(tokens):
        token = tokens[position]
        if token == "$timescale":
            closing = tokens.index("$end", position)
            timescale = "".join(tokens[position + 1:closing])
            position = closing
        elif token == "$scope":
            stack.append(tokens[position + 2])
            position += 3
        elif token == "$upscope":
            stack.pop()
            position += 1
        elif token == "$var":
            closing = tokens.index("$end", position)
            width, ident, name = int(tokens[position + 2]), tokens[position + 3], tokens[position + 4]
            scope = ".".join(stack)
            if scope in wanted:
                if width == 1:
                    select = tokens[position + 5] if closing > position + 5 else ""
                    index = int(select.strip("[]")) if select else None
                    if ident not in scalars:
                        scalars[ident] = count
                        count += 1
                    wanted[scope][(bare(name), index)] = scalars[ident]
                else:
                    high, low = (int(value) for value in tokens[position + 5].strip("[]").split(":"))
                    step = -1 if high >= low else 1
                    if ident not in vectors:
                        vectors[ident] = list(range(count, count + width))
                        count += width
                    for offset, index in enumerate(range(high, low + step, step)):
                        wanted[scope][(bare(name), index)] = vectors[ident][offset]
            position = closing
        position += 1
    unit = re.fullmatch(r"(1|10|100)(fs|ps|ns|us)", timescale or "")
    if not unit:
        fail(f"{path} has no timescale that a SAIF can take ({timescale})")
    unit_ps = int(unit.group(1)) * {"fs": 0.001, "ps": 1, "ns": 1000, "us": 1000000}[unit.group(2)]
    end = round(end_ps / unit_ps)
    for scope, signals in wanted.items():
        if not signals:
            fail(f"{path} has no signals in scope {scope}")

    value = ["x"] * count
    since = [0] * count
    high = [0] * count
    low = [0] * count
    unknown = [0] * count
    toggles = [0] * count
    now = 0

    def change(index, new):
        old = value[index]
        if old == new:
            return
        span = now - since[index]
        if old == "1":
            high[index] += span
            if new == "0":
                toggles[index] += 1
        elif old == "0":
            low[index] += span
            if new == "1":
                toggles[index] += 1
        else:
            unknown[index] += span
        value[index] = new
        since[index] = now

    # the scalar case is written out in the loop, since it runs once a line of a large file
    lookup = scalars.get
    for line in handle:
        first = line[0]
        if first == "#":
            now = int(line[1:])
        elif first == "0" or first == "1":
            index = lookup(line[1:-1])
            if index is None:
                continue
            old = value[index]
            if old == first:
                continue
            if old == "1":
                high[index] += now - since[index]
                toggles[index] += 1
            elif old == "0":
                low[index] += now - since[index]
                toggles[index] += 1
            else:
                unknown[index] += now - since[index]
            value[index] = first
            since[index] = now
        elif first in "xXzZ":
            index = lookup(line[1:-1])
            if index is not None:
                change(index, "x")
        elif first in "bB":
            bits, ident = line[1:].split()
            indices = vectors.get(ident)
            if indices is not None:
                fill = bits[0] if bits[0] in "xXzZ" else "0"
                bits = bits.rjust(len(indices), fill)[-len(indices):]
                for index, bit in zip(indices, bits):
                    change(index, bit if bit in "01" else "x")
    if now > end:
        fail(f"{path} ends at {now}, after the end of the run ({end})")
    for index in range(count):
        span = end - since[index]
        if value[index] == "1":
            high[index] += span
        elif value[index] == "0":
            low[index] += span
        else:
            unknown[index] += span
    return timescale, wanted, (low, high, unknown, toggles), end


# The timer looks instances up by their names with only the brackets escaped, so no other
# character may carry a backslash.
def escape(name):
    return re.sub(r"([\[\]])", r"\\\1", name)


def durations_text(state, index, end):
    if state == "0":
        return f"(T0 {end}) (T1 0) (TX 0) (TC 0)"
    if state == "1":
        return f"(T0 0) (T1 {end}) (TX 0) (TC 0)"
    low, high, unknown, toggles = state
    return f"(T0 {low[index]}) (T1 {high[index]}) (TX {unknown[index]}) (TC {toggles[index]})"


def write_saif(path, scope, timescale, end, signals, counts, ranges, ports, cells):
    missing = set()
    pins = 0

    def durations(bit):
        if bit in ("0", "1"):
            return durations_text(bit, None, end)
        if bit in ("x", "z"):
            return None
        index = signals.get(bit)
        if index is None:
            missing.add(bit)
            return None
        return durations_text(counts, index, end)

    def bit_name(name, index):
        return name if index is None else f"{name}[{index}]"

    with open(path, "w") as out:
        out.write('(SAIFILE\n(SAIFVERSION "2.0")\n(DIRECTION "backward")\n(PROGRAM_NAME "engine_saif")\n')
        out.write(f"(DIVIDER / )\n(TIMESCALE {timescale})\n(DURATION {end})\n")
        levels = scope.split(".")
        for depth, level in enumerate(levels):
            out.write(" " * depth + f"(INSTANCE {escape(level)}\n")
        indent = " " * len(levels)
        out.write(indent + "(NET\n")
        for port in ports:
            if port in ranges:
                high, low = ranges[port]
                step = -1 if high >= low else 1
                bits = [(port, index) for index in range(high, low + step, step)]
            else:
                bits = [(port, None)]
            for bit in bits:
                text = durations(bit)
                if text:
                    out.write(f"{indent} ({escape(bit_name(*bit))} {text})\n")
                    pins += 1
        out.write(indent + ")\n")
        for name, connections in cells:
            entries = []
            for pin, expression in connections:
                bits = connection_bits(expression, ranges)
                for offset, bit in enumerate(bits):
                    text = durations(bit)
                    if text is None:
                        continue
                    pin_name = pin if len(bits) == 1 else f"{pin}[{len(bits) - 1 - offset}]"
                    entries.append(f"{indent}  ({escape(pin_name)} {text})\n")
            if entries:
                out.write(f"{indent}(INSTANCE {escape(name)}\n{indent} (NET\n")
                out.writelines(entries)
                out.write(f"{indent} )\n{indent})\n")
                pins += len(entries)
        out.write(")" * len(levels) + "\n)\n")
    return pins, missing


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--vcd", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--end-ps", required=True, type=int, help="end of the run")
    parser.add_argument("scopes", nargs="+", help="SCOPE=SAIF, the scope with dots")
    arguments = parser.parse_args()
    targets = []
    for item in arguments.scopes:
        scope, _, path = item.partition("=")
        if not path:
            fail(f"give SCOPE=SAIF, not {item}")
        targets.append((scope, path))

    ranges, ports, cells = read_netlist(arguments.netlist, arguments.top)
    timescale, signals, counts, end = read_vcd(arguments.vcd, [scope for scope, _ in targets], arguments.end_ps)
    for scope, path in targets:
        pins, missing = write_saif(path, scope, timescale, end, signals[scope], counts, ranges, ports, cells)
        if missing:
            example = ", ".join(sorted(f"{name}[{index}]" if index is not None else name
                                       for name, index in missing)[:5])
            fail(f"{len(missing)} nets of {arguments.top} are not in the waveform of {scope} ({example})")
        print(f"engine_saif: {scope}: {pins} pins written to {path}")


if __name__ == "__main__":
    main()
