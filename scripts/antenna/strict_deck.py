#!/usr/bin/env python3
# ==============================================================================
# strict_deck.py
# Writes a stricter run-time copy of the kit's antenna deck
# ==============================================================================
#
# The kit's deck judges each gate once, on its whole net: a net that holds a
# diode or any driver's diffusion anywhere gets the limit with protection
# (Ant.e, Ant.f). A net that reaches its driver only through a higher metal
# is unprotected while the lower layers are etched, and the slice's abstract
# carries no antenna figures, so the router's own check cannot see such nets
# at the slices' edges. The copy written here evaluates each layer on the
# net as far as it is built at that layer: a layer whose partial net reaches
# a diffusion counts nothing, every other layer counts its area, and the sum
# is held to the limit without protection (Ant.b, Ant.d).
#
# Every change must match the kit's text exactly once, so that a changed
# deck stops this script instead of passing unchanged.
#
# Usage: strict_deck.py KIT_DECK OUT_DECK

import os
import sys

# (what the kit's deck says, what the copy says, why)
CHANGES = [
    ("area(d) > 0.16 ? 1 : 0", "0",
     "no gate gets the limit with protection"),
    ("{ var => eval(layer.to_s) }", "{ 'd' => diode, var => eval(layer.to_s) }",
     "each layer's ratio sees the diffusion of its partial net"),
    ("area(#{var}) / area", "(area(d) > 0.16 ? 0 : area(#{var})) / area",
     "a layer whose partial net reaches a diffusion counts nothing"),
]


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: strict_deck.py KIT_DECK OUT_DECK")
    kit_deck, out_deck = sys.argv[1:]
    with open(kit_deck) as handle:
        text = handle.read()
    for old, new, why in CHANGES:
        found = text.count(old)
        if found != 1:
            sys.exit(f"strict_deck: '{old}' ({why}) found {found} times in {kit_deck}, expected once")
        text = text.replace(old, new)
    # The deck finds its rule values beside itself
    anchor = "script_dir = File.expand_path(File.dirname(__FILE__))"
    if text.count(anchor) != 1:
        sys.exit(f"strict_deck: '{anchor}' found {text.count(anchor)} times in {kit_deck}, expected once")
    kit_dir = os.path.dirname(os.path.abspath(kit_deck))
    text = text.replace(anchor, f"script_dir = '{kit_dir}'")
    os.makedirs(os.path.dirname(os.path.abspath(out_deck)), exist_ok=True)
    with open(out_deck, "w") as handle:
        handle.write(text)
    print(f"strict_deck: {len(CHANGES)} changes, rules from {kit_dir}")


if __name__ == "__main__":
    main()
