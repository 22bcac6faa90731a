#!/usr/bin/env python3
# ==============================================================================
# lef_swap_pins.py : a copy of an abstract with two pins' shapes exchanged
# ==============================================================================

# Makes the broken copy on which the view check's pin order comparison must
# fail: python3 scripts/lef_swap_pins.py IN.lef OUT.lef PIN_A PIN_B

import re
import sys

source, target, first, second = sys.argv[1:5]
text = open(source).read()


def port(name):
    match = re.search(r"^  PIN " + re.escape(name) + r"\n(.*?)^  END " + re.escape(name) + r"\n", text, re.S | re.M)
    if not match:
        sys.exit(f"lef_swap_pins: no pin {name} in {source}")
    ports = re.search(r"^    PORT\n.*?^    END\n", match.group(1), re.S | re.M)
    if not ports:
        sys.exit(f"lef_swap_pins: pin {name} in {source} has no PORT")
    return match.start(1) + ports.start(), match.start(1) + ports.end()


(a_start, a_end), (b_start, b_end) = sorted([port(first), port(second)])
swapped = text[:a_start] + text[b_start:b_end] + text[a_end:b_start] + text[a_start:a_end] + text[b_end:]
if swapped == text:
    sys.exit(f"lef_swap_pins: {first} and {second} have the same shapes")
open(target, "w").write(swapped)
