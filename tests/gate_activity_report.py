#!/usr/bin/env python3
"""Clock-gate activity report"""

import re
import sys

PREFIX = "gate_activity_tb.dut."

stream = {}
gates = {}
srams = []
harness_failures = []

# Read the simulation log
for line in open(sys.argv[1]):
    words = line.split()
    if not words:
        continue
    if words[0] == "STREAM":
        for key, value in zip(words[1::2], words[2::2]):
            stream[key] = int(value)
    elif words[0] == "GATE":
        path = words[1].removeprefix(PREFIX).removesuffix(".probe")
        gates[path] = {key: int(value) for key, value in zip(words[2::2], words[3::2])}
    elif words[0] == "SRAM":
        srams.append(words[1].removeprefix(PREFIX).removesuffix(".marker"))
    elif "GATE_ACTIVITY FAIL" in line:
        harness_failures.append(line.strip())

failures = list(harness_failures)
required = ["pix_edges", "edges", "blank_edges", "blank_windows", "output_rows", "expected_rows", "outputs_in_blank"]
missing = [key for key in required if key not in stream]
if missing or not gates:
    failures.append("the simulation did not finish its workload")
    for failure in failures:
        print(f"gate_activity: {failure}")
    print("GATE_ACTIVITY FAIL")
    sys.exit(1)

# Summarize the workload
edges = stream["edges"]
print(f"run: {edges} pix_clk edges, {stream['blank_edges']} of them blank "
      f"({100.0 * stream['blank_edges'] / edges:.1f}%) in {stream['blank_windows']} windows, "
      f"the longest {stream['longest_window']} edges")
print(f"output rows: {stream['output_rows']} of {stream['expected_rows']} expected, "
      f"{stream['virtual_passes']} of them virtual; output words in blank windows: {stream['outputs_in_blank']}")
if stream["output_rows"] != stream["expected_rows"]:
    failures.append("the workload did not give the planned output rows, so the pass schedule is not the design's")
if stream["outputs_in_blank"] != 0:
    failures.append("output words left the block inside blank windows")
if stream["blank_edges"] == 0:
    failures.append("the workload has no blank window, so nothing was checked")

# Judge the gates of the pixel clock
print()
print(f"{'gate':50} {'clock':8} {'blank edges':>11} {'open':>7}")
for path, counts in gates.items():
    pixel = counts["all_clock_edges"] == stream["pix_edges"]
    share = 100.0 * counts["gated_edges"] / max(counts["clock_edges"], 1)
    if pixel:
        print(f"{path:50} {'pix_clk':8} {counts['blank_edges']:11d} {share:6.1f}%")
        if counts["blank_edges"] != 0:
            failures.append(f"{path} has {counts['blank_edges']} edges in blank windows")
    else:
        print(f"{path:50} {'other':8} {'not judged':>11} {share:6.1f}%")

# Check that every SRAM's port gates were counted
sram_gates = 0
for sram in srams:
    inside = [path for path in gates if path.startswith(sram + ".")]
    sram_gates += len(inside)
    if len(inside) < 2:
        failures.append(f"{sram} has {len(inside)} clock gates counted, expected its two port gates")
if not srams:
    failures.append("no SRAM wrapper was found in the hierarchy")

pixel_gates = sum(1 for counts in gates.values() if counts["all_clock_edges"] == stream["pix_edges"])
print()
print(f"{len(gates)} clock gates found, {pixel_gates} of them on pix_clk and judged, "
      f"{sram_gates} of those in {len(srams)} SRAM wrappers")
for failure in failures:
    print(f"gate_activity: {failure}")
if failures:
    print("GATE_ACTIVITY FAIL")
    sys.exit(1)
print("GATE_ACTIVITY PASS")
