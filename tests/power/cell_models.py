#!/usr/bin/env python3
# ===========================================================================
# cell_models.py -- zero-delay cell models from a Liberty file
# ===========================================================================

import argparse
import re
import sys


class LibertyError(Exception):
    pass


# ---------------------------------------------------------------------------
# Liberty groups
# ---------------------------------------------------------------------------

def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = text.replace("\\\n", " ")
    for match in re.finditer(r'"(?:[^"\\]|\\.)*"|\n|[(){};:,]|[^\s(){};:,"]+', text):
        yield match.group(0)


def parse_groups(text):
    """Nested groups as (kind, arguments, attributes, children)."""
    # A simple attribute ends at its semicolon or, where the kit's SRAM views
    # leave that out, at the end of its line.
    stream = list(tokens(text))
    ends = set()
    kept = []
    for word in stream:
        if word == "\n":
            if kept:
                ends.add(len(kept) - 1)
        else:
            kept.append(word)
    stream = kept
    index = 0

    def group(kind, arguments):
        nonlocal index
        attributes, children = {}, []
        while index < len(stream):
            word = stream[index]
            if word == "}":
                index += 1
                return (kind, arguments, attributes, children)
            name = word
            index += 1
            if stream[index] == ":":
                value = []
                index += 1
                while stream[index] not in (";", "}"):
                    value.append(stream[index])
                    index += 1
                    if index - 1 in ends:
                        break
                if stream[index] == ";":
                    index += 1
                attributes[name] = " ".join(value).strip('"')
            elif stream[index] == "(":
                index += 1
                values = []
                while stream[index] != ")":
                    if stream[index] != ",":
                        values.append(stream[index].strip('"'))
                    index += 1
                index += 1
                if index < len(stream) and stream[index] == "{":
                    index += 1
                    children.append(group(name, values))
                elif index < len(stream) and stream[index] == ";":
                    index += 1
            else:
                raise LibertyError(f"unexpected '{stream[index]}' after '{name}'")
        raise LibertyError(f"group {kind} is not closed")

    while stream[index] != "library":
        index += 1
    index += 1
    if stream[index] != "(":
        raise LibertyError("no library group")
    index += 1
    name = stream[index].strip('"')
    index += 3
    return group("library", [name])


# ---------------------------------------------------------------------------
# Boolean functions
# ---------------------------------------------------------------------------

def expression(text):
    """A Liberty function in SystemVerilog operators."""
    words = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[01]|[!'()*&+|^]", text)
    if "".join(words) != re.sub(r"\s+", "", text):
        raise LibertyError(f"function '{text}' has unknown characters")
    position = 0

    def peek():
        return words[position] if position < len(words) else None

    def take():
        nonlocal position
        position += 1
        return words[position - 1]

    def primary():
        word = take()
        if word == "(":
            inner = either()
            if take() != ")":
                raise LibertyError(f"function '{text}' is not balanced")
            result = f"({inner})"
        elif word == "!":
            result = f"~{primary()}"
        elif word in ("0", "1"):
            result = f"1'b{word}"
        elif re.match(r"[A-Za-z_]", word):
            result = word
        else:
            raise LibertyError(f"function '{text}': unexpected '{word}'")
        while peek() == "'":
            take()
            result = f"~{result}"
        return result

    def exclusive():
        result = primary()
        while peek() == "^":
            take()
            result = f"{result} ^ {primary()}"
        return result

    def both():
        result = exclusive()
        while peek() is not None and peek() not in (")", "+", "|"):
            if peek() in ("*", "&"):
                take()
            result = f"{result} & {exclusive()}"
        return result

    def either():
        result = both()
        while peek() in ("+", "|"):
            take()
            result = f"{result} | {both()}"
        return result

    result = either()
    if peek() is not None:
        raise LibertyError(f"function '{text}' ends early")
    return f"({result})"


# ---------------------------------------------------------------------------
# Modules
# ---------------------------------------------------------------------------

def state_table(inputs, table, cell):
    """The latch of a clock gate: open while the clock is low."""
    names = inputs.split()
    if names[0] != "CLK":
        raise LibertyError(f"{cell}: state table not clocked by CLK")
    terms = []
    for row in table.replace('"', "").split(","):
        fields = [field.split() for field in row.split(":")]
        if len(fields) != 3 or len(fields[0]) != len(names):
            raise LibertyError(f"{cell}: state table row '{row}' not understood")
        levels, _, (result,) = fields
        if levels[0] == "H":
            if result != "N" or any(level != "-" for level in levels[1:]):
                raise LibertyError(f"{cell}: the latch must hold while CLK is high")
        elif levels[0] == "L" and result == "H":
            terms.append(" & ".join(name if level == "H" else f"~{name}"
                                    for name, level in zip(names[1:], levels[1:]) if level != "-") or "1'b1")
        elif not (levels[0] == "L" and result == "L"):
            raise LibertyError(f"{cell}: state table row '{row}' not understood")
    return " | ".join(f"({term})" for term in terms) or "1'b0"


def cell_module(cell):
    _, (name,), _, children = cell
    ports, body = [], []
    storage = [child for child in children if child[0] in ("ff", "latch", "statetable")]
    pins = [child for child in children if child[0] == "pin"]

    for _, (pin,), attributes, _ in pins:
        direction = attributes.get("direction", "").strip('"')
        if direction in ("input", "output", "inout"):
            ports.append(f"{direction} wire {pin}")

    # Storage
    for kind, arguments, attributes, _ in storage:
        if kind == "statetable":
            state = arguments[1]
            body.append(f"  logic {state};")
            body.append(f"  always_latch if (!CLK) {state} = {state_table(arguments[0], attributes['table'], name)};")
            continue
        state, inverse = arguments
        body.append(f"  logic {state};")
        body.append(f"  logic {inverse};")
        clear = expression(attributes["clear"]) if "clear" in attributes else None
        preset = expression(attributes["preset"]) if "preset" in attributes else None
        if clear:
            body.append(f"  wire clear_state = {clear};")
        if preset:
            body.append(f"  wire preset_state = {preset};")
        if kind == "ff":
            clocked = attributes["clocked_on"]
            edge = "negedge" if re.fullmatch(r"\s*(!\s*\w+|\w+\s*')\s*", clocked) else "posedge"
            clock = re.sub(r"[!'\s]", "", clocked)
            if not re.fullmatch(r"\w+", clock):
                raise LibertyError(f"{name}: clock '{clocked}' not understood")
            events = [f"{edge} {clock}"] + (["posedge clear_state"] if clear else []) + \
                     (["posedge preset_state"] if preset else [])
            body.append(f"  always_ff @({' or '.join(events)})")
            update = "<="
        else:
            body.append("  always_latch")
            update = "="
        branches = []
        if clear and preset:
            high = {"H": "1'b1", "L": "1'b0"}[attributes.get("clear_preset_var1", "L")]
            branches.append(f"if (clear_state && preset_state) {state} {update} {high};")
        if clear:
            branches.append(f"if (clear_state) {state} {update} 1'b0;")
        if preset:
            branches.append(f"if (preset_state) {state} {update} 1'b1;")
        if kind == "ff":
            branches.append(f"{state} {update} {expression(attributes['next_state'])};")
        else:
            branches.append(f"if ({expression(attributes['enable'])}) {state} {update} {expression(attributes['data_in'])};")
        body.append("    " + "\n    else ".join(branches))
        if clear and preset:
            low = {"H": "1'b1", "L": "1'b0"}[attributes.get("clear_preset_var2", "H")]
            body.append(f"  assign {inverse} = (clear_state && preset_state) ? {low} : ~{state};")
        else:
            body.append(f"  assign {inverse} = ~{state};")

    # Outputs
    for _, (pin,), attributes, _ in pins:
        function = attributes.get("function", attributes.get("state_function"))
        if function is None or attributes.get("direction", "").strip('"') not in ("output", "inout"):
            continue
        value = expression(function)
        if "three_state" in attributes:
            value = f"{expression(attributes['three_state'])} ? 1'bz : {value}"
        body.append(f"  assign {pin} = {value};")

    text = [f"module {name} ("]
    text.append(",\n".join(f"  {port}" for port in ports))
    text.append(");")
    text.extend(body)
    text.append("endmodule")
    return "\n".join(text) + "\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("liberty")
    parser.add_argument("output")
    options = parser.parse_args()
    try:
        library = parse_groups(open(options.liberty).read())
        cells = [child for child in library[3] if child[0] == "cell"]
        modules = [cell_module(cell) for cell in cells]
    except (LibertyError, KeyError, IndexError) as error:
        print(f"CELL MODELS FAIL: {error}")
        return 1
    with open(options.output, "w") as output:
        output.write("// zero-delay models written from " + options.liberty + "\n\n")
        output.write("\n".join(modules))
    print(f"{len(modules)} cell models in {options.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
