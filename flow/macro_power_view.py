#!/usr/bin/env python3
import re
import sys

POWER_GROUPS = ("internal_power", "leakage_power")


def strip_groups(text):
    out = []
    position = 0
    pattern = re.compile(r"\b(%s)\s*\([^)]*\)\s*\{" % "|".join(POWER_GROUPS))
    while True:
        match = pattern.search(text, position)
        if not match:
            out.append(text[position:])
            return "".join(out)
        out.append(text[position:match.start()])
        depth = 1
        index = match.end()
        while depth:
            if text[index] == "{":
                depth += 1
            elif text[index] == "}":
                depth -= 1
            index += 1
        position = index


def main():
    source, target = sys.argv[1:3]
    with open(source) as handle:
        text = handle.read()
    text = strip_groups(text)
    text = re.sub(r"(cell_leakage_power\s*:\s*)[0-9.eE+-]+", r"\g<1>0", text)
    with open(target, "w") as handle:
        handle.write(text)


if __name__ == "__main__":
    main()
