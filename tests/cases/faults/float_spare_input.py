#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description="Takes one spare input off its tie net in a copy of a DEF.")
    parser.add_argument("def_path", metavar="DEF", nargs="?", default="build/layout/final/citadelle_ldpc.def")
    parser.add_argument("out_path", metavar="OUT", nargs="?",
                        default="build/faults/spare_input_floating/citadelle_ldpc.def")
    parser.add_argument("--instance", default="spare_00_nand0")
    parser.add_argument("--pin", default="A")
    arguments = parser.parse_args()
    source, target = Path(arguments.def_path), Path(arguments.out_path)
    instance, pin = arguments.instance, arguments.pin

    if not source.is_file():
        sys.exit(f"float_spare_input: {source} is missing")

    # PIN ON ITS TIE NET
    # Only the connection goes. The net keeps its routing, so the spare check is the step that must
    # notice the open input.
    text = source.read_text()
    nets = text.find("\nNETS ")
    if nets < 0:
        sys.exit(f"float_spare_input: no NETS section in {source}")
    pair = re.compile(r" \( " + re.escape(instance) + r" " + re.escape(pin) + r" \)")
    found = list(pair.finditer(text, nets))
    if len(found) != 1:
        sys.exit(f"float_spare_input: {len(found)} connections ( {instance} {pin} ) in the nets of {source}")
    start = found[0].start()
    net = text[text.rfind("\n    - ", nets, start):start].split()[1]
    text = text[:start] + text[found[0].end():]

    target.parent.mkdir(parents=True, exist_ok=True)
    target.write_text(text)
    print(f"{instance} {pin} taken off {net}")
    print(f"written {target}")


if __name__ == "__main__":
    main()
