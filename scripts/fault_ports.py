#!/usr/bin/env python3
# ==============================================================================
# fault_ports.py
# Port traces of RTL copies with and without faults
# ==============================================================================
#
#   fault_ports.py soften RTL_DIR
#   fault_ports.py monitor TOP_SV OUT_SV
#   fault_ports.py compare ROW RUN same|differ RACE DESIGN_DIR COPY_DIR
#
# soften gives every concurrent assertion of a copy an action block that
# only prints, so that a broken rule is reported but neither fails nor stops
# the run. compare writes ROW's result line even when the traces miss the
# expected outcome, and make judges that line. RACE is the first word of the
# sweep whose race count must be above zero in both runs, or a dash. A missing
# or cut trace or log, or a failed run of the copy without a fault, is an
# error.

import pathlib
import re
import sys

ASSERT_TAG = "RTL ASSERTION"
RACE_LINE = re.compile(r"^[\s0-9.]*(?:[munpf]?s\s)?\s*([^:]+):.*\b(\d+) rounds met the race")


def fail(text):
    sys.exit(f"fault_ports: {text}")


# ------------------------------------------------------------------------------
# Assertions made to report only
# ------------------------------------------------------------------------------

def soften_text(text, name):
    out = []
    position = 0
    count = 0
    for match in re.finditer(r"\bassert\b", text):
        if match.start() < position:
            continue
        line_start = text.rfind("\n", 0, match.start()) + 1
        if text[line_start:match.start()].lstrip().startswith("//"):
            continue
        rest = re.match(r"assert\s+property\s*\(", text[match.start():])
        if not rest:
            fail(f"{name}: an assertion other than 'assert property' at offset {match.start()}")

        # Closing parenthesis of the property, then the statement's own end
        depth = 0
        index = match.start() + rest.end() - 1
        while True:
            if index >= len(text):
                fail(f"{name}: unbalanced assertion at offset {match.start()}")
            if text[index] == "(":
                depth += 1
            elif text[index] == ")":
                depth -= 1
                if depth == 0:
                    break
            index += 1
        tail = re.match(r"\s*;", text[index + 1:])
        if not tail:
            fail(f"{name}: assertion at offset {match.start()} already has an action block")

        action = f' else $display("{ASSERT_TAG} %m failed at %0t", $time)'
        out.append(text[position:index + 1])
        out.append(action)
        position = index + 1
        count += 1
    out.append(text[position:])
    return "".join(out), count


def soften(rtl_dir):
    total = 0
    for path in sorted(pathlib.Path(rtl_dir).rglob("*.sv")):
        text, count = soften_text(path.read_text(), str(path))
        if count:
            path.write_text(text)
            print(f"{path}: {count} assertions report only")
        total += count
    if total == 0:
        fail(f"no assertion found under {rtl_dir}")
    print(f"{total} assertions report only")


# ------------------------------------------------------------------------------
# Port monitor
# ------------------------------------------------------------------------------

def top_ports(top_sv):
    text = pathlib.Path(top_sv).read_text()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    header = re.search(r"\bmodule\s+(\w+)\s*\((.*?)\)\s*;", text, flags=re.S)
    if not header:
        fail(f"{top_sv}: no ANSI module header")
    module, body = header.group(1), header.group(2)

    ports = []
    for item in body.split(","):
        declared = re.match(r"\s*(input|output|inout)\s+(?:logic|wire|reg)?\s*(\[[^\]]+\])?\s*(\w+)\s*$", item)
        if declared:
            ports.append((declared.group(2) or "", declared.group(3)))
        elif re.match(r"\s*(\w+)\s*$", item) and ports:
            ports.append((ports[-1][0], item.strip()))
        else:
            fail(f"{top_sv}: port item not understood: {item.strip()}")
    return module, ports


def monitor(top_sv, out_sv):
    module, ports = top_ports(top_sv)
    names = [name for _, name in ports]
    if "clk" not in names:
        fail(f"{module} has no port clk")
    width = max(len(name) for name in names)

    lines = [
        "// " + "=" * 77,
        f"// {pathlib.Path(out_sv).name}",
        f"// Port trace of {module}, written by fault_ports.py",
        "// " + "=" * 77,
        "",
        "`timescale 1ns/1ps",
        "",
        f"module {module}_port_trace (",
    ]
    lines += [f"    input logic {rng:<9} {name}{',' if i < len(ports) - 1 else ''}"
              for i, (rng, name) in enumerate(ports)]
    lines += [
        ");",
        "",
        "    integer file;",
        "    longint sample = 0;",
        "    string  path;",
        "",
    ]
    lines += [f"    logic {rng:<9} last_{name};" for rng, name in ports]
    lines += [
        "",
        "    initial begin",
        '        if (!$value$plusargs("port_trace=%s", path)) begin',
        '            $fatal(1, "no +port_trace file given");',
        "        end",
        '        file = $fopen(path, "w");',
        f'        $fwrite(file, "ports {" ".join(names)}\\n");',
        "    end",
        "",
        "    // Inputs change on the falling edge, outputs after the rising one,",
        "    // so the rising edge sees what the bench and the design take",
        "    always @(posedge clk) begin",
        "        sample = sample + 1;",
    ]
    for _, name in ports:
        lines += [
            f"        if (sample == 1 || {name:<{width}} !== last_{name}) begin",
            f'            $fwrite(file, "%0d %0.3f {name} %h\\n", sample, $realtime, {name});',
            f"            last_{name} = {name};",
            "        end",
        ]
    lines += [
        "    end",
        "",
        "    final begin",
        '        $fwrite(file, "end %0d\\n", sample);',
        "        $fclose(file);",
        "    end",
        "",
        "endmodule",
        "",
        f"bind {module} {module}_port_trace u_port_trace (.*);",
        "",
    ]
    pathlib.Path(out_sv).write_text("\n".join(lines))
    print(f"{out_sv}: {len(ports)} ports of {module}")


# ------------------------------------------------------------------------------
# Comparison
# ------------------------------------------------------------------------------

def read_trace(path):
    """Changes as (sample, port index, time, name, value), and the sample count."""
    if not path.is_file():
        fail(f"{path}: no trace")
    changes = []
    order = {}
    samples = None
    with open(path) as trace:
        for line in trace:
            words = line.split()
            if words[:1] == ["ports"]:
                order = {name: index for index, name in enumerate(words[1:])}
            elif words[:1] == ["end"]:
                samples = int(words[1])
            elif len(words) == 4:
                changes.append((int(words[0]), order[words[2]], words[1], words[2], words[3]))
            else:
                fail(f"{path}: line not understood: {line.strip()}")
    if not order or samples is None:
        fail(f"{path}: trace cut short (no port list or no end line)")
    return order, changes, samples


def first_difference(design, copy):
    """First (sample, time, port, design value, copy value), or None."""
    value_design = {}
    value_copy = {}
    for index in range(max(len(design), len(copy))):
        left = design[index] if index < len(design) else None
        right = copy[index] if index < len(copy) else None
        if left == right:
            value_design[left[3]] = left[4]
            value_copy[right[3]] = right[4]
            continue

        # The earlier of the two changes is where the traces part
        first = min((entry for entry in (left, right) if entry is not None), key=lambda entry: entry[:2])
        sample, _, time, name, _ = first
        if left is not None and left[:2] == first[:2]:
            value_design[name] = left[4]
        if right is not None and right[:2] == first[:2]:
            value_copy[name] = right[4]
        return sample, time, name, value_design.get(name, "?"), value_copy.get(name, "?")
    return None


def log_facts(path):
    if not path.is_file():
        fail(f"{path}: no log")
    races = []
    asserted = {}
    verdict = "no verdict"
    for line in path.read_text(errors="replace").splitlines():
        found = RACE_LINE.match(line)
        if found:
            races.append((found.group(1).strip(), int(found.group(2))))
        if ASSERT_TAG in line:
            scope = line.split(ASSERT_TAG, 1)[1].split()[0]
            label = scope.rsplit(".", 1)[-1]
            asserted[label] = asserted.get(label, 0) + 1
        if line.strip() in ("BENCH PASS", "BENCH FAIL"):
            verdict = line.strip()
    return races, asserted, verdict


def race_count(races, case):
    counts = [count for label, count in races if label.split()[0] == case]
    return counts[0] if len(counts) == 1 else None


def compare(row, run, expect, race, design_dir, copy_dir):
    design_dir = pathlib.Path(design_dir)
    copy_dir = pathlib.Path(copy_dir)
    order, design_changes, design_samples = read_trace(design_dir / f"{run}.trace")
    copy_order, copy_changes, copy_samples = read_trace(copy_dir / f"{run}.trace")
    if order != copy_order:
        fail(f"{row}: the two traces list different ports")
    design_races, design_asserted, design_verdict = log_facts(design_dir / f"{run}.log")
    copy_races, copy_asserted, copy_verdict = log_facts(copy_dir / f"{run}.log")
    if design_verdict != "BENCH PASS":
        fail(f"{row}: the {run} run of the copy without a fault did not pass")

    difference = first_difference(design_changes, copy_changes)
    if difference is None and design_samples != copy_samples:
        shorter = min(design_samples, copy_samples)
        difference = (shorter + 1, "", "(run length)", str(design_samples), str(copy_samples))

    print(f"{row} ({run} run)")
    print(f"    ports          {len(order)}")
    print(f"    cycles         design {design_samples}, copy {copy_samples}")
    print(f"    bench          design {design_verdict}, copy {copy_verdict}")
    for label, count in design_races:
        print(f"    race design    {label}: {count} rounds met the race")
    for label, count in copy_races:
        print(f"    race copy      {label}: {count} rounds met the race")
    shown = ", ".join(f"{label} x{count}" for label, count in sorted(copy_asserted.items())) or "none"
    print(f"    assertions     copy: {shown}")
    if design_asserted:
        shown = ", ".join(f"{label} x{count}" for label, count in sorted(design_asserted.items()))
        print(f"    assertions     design: {shown}")

    if difference is None:
        result = f"identical over {design_samples} cycles"
    else:
        sample, time, port, left, right = difference
        at = f" ({time} ns)" if time else ""
        result = f"differ at cycle {sample}{at}, port {port}: design {left}, copy {right}"
    met = (difference is None) == (expect == "same")
    if race != "-":
        for side, races in (("design", design_races), ("copy", copy_races)):
            count = race_count(races, race)
            if not count:
                print(f"    race           {side} run: no '{race}' sweep met its race")
                met = False
    print(f"    result         {result}")
    print(f"    expected       {expect}: {'met' if met else 'NOT MET'}")

    summary = copy_dir / f"{run}.result"
    races = "-" if race == "-" else f"{race_count(design_races, race)}/{race_count(copy_races, race)}"
    summary.write_text(f"{row} {run} {expect} {'met' if met else 'missed'} {design_samples} {races} {result}\n")
    return 0


def main(argv):
    if len(argv) == 3 and argv[1] == "soften":
        soften(argv[2])
        return 0
    if len(argv) == 4 and argv[1] == "monitor":
        monitor(argv[2], argv[3])
        return 0
    if len(argv) == 8 and argv[1] == "compare" and argv[4] in ("same", "differ"):
        return compare(*argv[2:])
    fail("usage: soften RTL_DIR | monitor TOP_SV OUT_SV | compare ROW RUN same|differ RACE DESIGN_DIR COPY_DIR")


if __name__ == "__main__":
    sys.exit(main(sys.argv))
