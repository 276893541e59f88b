# =============================================================================
# icarus_copy.py  -  RTL copy in the subset Icarus Verilog accepts
# =============================================================================

import re
import sys
from pathlib import Path

# Icarus 13 parses no concurrent assertion and assigns no whole unpacked array.
# The copy drops the first and writes the second as a loop over elements, which
# leaves the behaviour of the design unchanged.

ASSERTION = re.compile(
    r"(?:\b\w+\s*:\s*)?\b(?:assert|assume|cover)\s+property\s*\(", re.MULTILINE)
DECLARATION = re.compile(
    r"^\s*(?:logic|reg|bit)\b[^;=()]*?\b(\w+)\s*((?:\[[^\]]+\]\s*)+);", re.MULTILINE)
ARRAY_COPY = re.compile(r"^(\s*)(\w+)\s*(<=|=)\s*(\w+)\s*;", re.MULTILINE)


def drop_assertions(text):
    dropped = 0
    while True:
        match = ASSERTION.search(text)
        if match is None:
            return text, dropped
        depth = 1
        position = match.end()
        while depth > 0:
            if position >= len(text):
                sys.exit(f"icarus_copy: unbalanced assertion at offset {match.start()}")
            depth += {"(": 1, ")": -1}.get(text[position], 0)
            position += 1
        end = text.index(";", position) + 1
        text = text[:match.start()] + "// concurrent assertion dropped" + text[end:]
        dropped += 1


def unroll_array_copies(text):
    dimensions = {name: len(re.findall(r"\[", dims)) for name, dims in DECLARATION.findall(text)}
    copies = 0

    def rewrite(match):
        nonlocal copies
        indent, target, operator, source = match.groups()
        if target not in dimensions or source not in dimensions:
            return match.group(0)
        copies += 1
        indices = [f"index_{level}" for level in range(dimensions[target])]
        select = "".join(f"[{index}]" for index in indices)
        return f"{indent}foreach ({target}[{', '.join(indices)}]) {target}{select} {operator} {source}{select};"

    return ARRAY_COPY.sub(rewrite, text), copies


def main():
    target_dir = Path(sys.argv[1])
    total_dropped = 0
    total_copies = 0
    for source in sys.argv[2:]:
        text = Path(source).read_text()
        text, dropped = drop_assertions(text)
        text, copies = unroll_array_copies(text)
        (target_dir / Path(source).name).write_text(text)
        total_dropped += dropped
        total_copies += copies
    print(f"four_state: RTL copy for Icarus, {total_dropped} concurrent assertions dropped, "
          f"{total_copies} whole-array copies written as element loops")


if __name__ == "__main__":
    main()
