#!/usr/bin/env python3
"""Plants one fault in a copy of a flat gate-level netlist."""

import argparse
import re
import sys
from pathlib import Path


def header(text, name):
    """Place of an instance's header, by its name with or without the escape."""
    name = name.replace("\\", "")
    for pattern in (r"\\" + re.escape(name) + r"\s+\(", r"(?<=\s)" + re.escape(name) + r"\s*\("):
        match = re.search(r"(?m)^\s*\S+\s+" + pattern, text)
        if match:
            return match
    sys.exit(f"plant: no instance {name}")


def block(text, name):
    match = header(text, name)
    end = text.index(");", match.end()) + 2
    return match.start(), end


def pin_net(text, name, pin):
    start, end = block(text, name)
    match = re.search(r"\." + re.escape(pin) + r"\(\s*([^()]*?)\s*\)", text[start:end])
    if not match:
        sys.exit(f"plant: {name} has no pin {pin}")
    return match[1], start + match.start(1), start + match.end(1)


def declare(text, net):
    """Declares a new wire just after the module's port list."""
    end = text.index(");", text.index("module")) + 2
    return text[:end] + f"\n wire {net};" + text[end:]


def reconnect(text, old, new):
    pattern = re.compile(r"\(\s*" + re.escape(old) + r"(?=\s*\))")
    replacement = "(" + new + (" " if new.startswith("\\") else "")
    return pattern.sub(lambda _: replacement, text)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("fault", choices=["invert-input", "open-input", "open-output", "bypass", "rename"])
    parser.add_argument("words", nargs="+")
    arguments = parser.parse_args()
    text = Path(arguments.source).read_text()

    if arguments.fault == "invert-input":
        name, pin = arguments.words
        net, start, end = pin_net(text, name, pin)
        text = text[:start] + "planted_inverted" + text[end:]
        cell = f" INVx1_ASAP7_75t_L planted_inverter (.A({net}{' ' if net.startswith(chr(92)) else ''}),\n    .Y(planted_inverted));\n"
        text = declare(text.replace("endmodule", cell + "endmodule", 1), "planted_inverted")
    elif arguments.fault == "open-input":
        name, pin = arguments.words
        net, start, end = pin_net(text, name, pin)
        text = declare(text[:start] + "planted_open" + text[end:], "planted_open")
    elif arguments.fault == "open-output":
        (net,) = arguments.words
        changed = reconnect(text, net, "planted_open")
        if changed == text:
            sys.exit(f"plant: no pin drives {net}")
        text = declare(changed, "planted_open")
    elif arguments.fault == "bypass":
        name, input_pin, output_pin = arguments.words
        net_in = pin_net(text, name, input_pin)[0]
        net_out = pin_net(text, name, output_pin)[0]
        start, end = block(text, name)
        text = reconnect(text[:start] + text[end:], net_out, net_in)
    else:
        old, new = (word.replace("\\", "") for word in arguments.words)
        match = header(text, old)
        renamed = re.sub(r"\\?" + re.escape(old) + r"(?=\s)", lambda _: "\\" + new + " ", match[0], count=1)
        text = text[:match.start()] + renamed + text[match.end():]

    Path(arguments.target).write_text(text)


if __name__ == "__main__":
    main()
