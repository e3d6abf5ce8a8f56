#!/usr/bin/env python3
# ==============================================================================
# corner_rules.py
# Extraction rules scaled to an RC corner
# ==============================================================================
#
#   corner_rules.py RULES FACTOR OUT
#
# The kit's extraction rules are nominal only. Sign-off reads the slow corner
# with every capacitance times 1.12 and the fast corner times 0.88, and keeps
# resistance. This writes a run-time copy of the rules whose coupling and
# ground capacitances carry FACTOR, so that an extraction with it gives the
# corner's wires directly.

import sys


def scale(rules, factor):
    lines = []
    resistance_only = False
    scaled = 0
    for line in rules.splitlines():
        words = line.split()
        if words[:1] == ["Metal"]:
            resistance_only = "RESOVER" in words
        elif len(words) == 4 and not resistance_only:
            try:
                distance, coupling, ground, resistance = (float(word) for word in words)
            except ValueError:
                pass
            else:
                line = f"{words[0]} {coupling * factor:.6g} {ground * factor:.6g} {words[3]}"
                scaled += 1
        lines.append(line)
    return "\n".join(lines) + "\n", scaled


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: corner_rules.py RULES FACTOR OUT")
    source, factor, out = sys.argv[1], float(sys.argv[2]), sys.argv[3]
    with open(source) as f:
        text, scaled = scale(f.read(), factor)
    if scaled == 0:
        sys.exit(f"corner_rules.py: no capacitance rows found in {source}")
    with open(out, "w") as f:
        f.write(text)
    print(f"{out}: {scaled} rows times {factor}")


if __name__ == "__main__":
    main()
