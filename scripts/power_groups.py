#!/usr/bin/env python3
#==============================================================================
# power_groups.py  register groups: load share and holding power
#==============================================================================
"""Usage: power_groups.py VCD REGISTERS INSTANCES OUT_TSV [MIN_BITS]

VCD is the workload run of the RTL, REGISTERS the synthesis register record,
INSTANCES sign-off's power table of the routed block. A group is a register
of the RTL (all bits and array words of one name). Its load share is the
fraction of core_clk cycles in which at least one of its bits changes, which
is the least share of cycles in which a clock gate in front of it has to be
open."""

import re
import sys
from collections import defaultdict

vcd_path, registers_path, instances_path, out_path = sys.argv[1:5]
min_bits = int(sys.argv[5]) if len(sys.argv) > 5 else 16
top = "psync_tb.dut"

# Register bits of the netlist, by source name
bit_pattern = re.compile(r"^(.*?)((?:\[\d+\])*)$")
flops = {}
gate_of = {}
for line in open(registers_path):
    if line.startswith("#"):
        continue
    source, fate, instance, pin, polarity, detail = line.rstrip("\n").split("\t")[:6]
    if fate != "kept":
        raise SystemExit(f"unexpected register fate {fate} of {source}")
    flops[source] = instance
    found = re.search(r"behind the clock gate (\S+)", detail)
    gate_of[source] = found.group(1).removesuffix(".u_cell") if found else "-"

def group_of(source):
    name = bit_pattern.match(source).group(1)
    return name

# Power of every flop
power = {}
for line in open(instances_path):
    fields = line.rstrip("\n").split("\t")
    if fields[0] == "instance":
        continue
    power[fields[0]] = float(fields[5])
missing = [s for s, i in flops.items() if i not in power]
if missing:
    raise SystemExit(f"{len(missing)} registers have no power row, such as {missing[0]}")

# Signals of the VCD that hold register bits
wanted = defaultdict(list)   # id -> [(source bit name, bit offset from lsb)]
scope = []
clock_id = {}
ids_seen = 0
vcd = open(vcd_path)
for line in vcd:
    if line.startswith("$scope"):
        scope.append(line.split()[2])
    elif line.startswith("$upscope"):
        scope.pop()
    elif line.startswith("$var"):
        words = line.split()
        width, code, name = int(words[2]), words[3], words[4]
        bits = words[5] if len(words) > 6 else ""
        path = ".".join(scope)
        if path == top and name in ("core_clk", "ring_clk"):
            clock_id[name] = code
        if not path.startswith(top):
            continue
        local = (path[len(top) + 1:] + "." if path != top else "") + name
        if bits.startswith("["):
            msb, lsb = (int(x) for x in bits[1:-1].split(":"))
        else:
            msb = lsb = 0
        step = 1 if msb >= lsb else -1
        for index in range(lsb, msb + step, step):
            source = f"{local}[{index}]" if bits.startswith("[") else local
            if source not in flops and msb == lsb:
                source = local
            if source in flops:
                wanted[code].append((source, abs(index - lsb)))
    elif line.startswith("$enddefinitions"):
        break
found = {s for entries in wanted.values() for s, _ in entries}
absent = [s for s in flops if s not in found]
if absent:
    raise SystemExit(f"{len(absent)} registers are not in the VCD, such as {absent[0]}")
if "core_clk" not in clock_id:
    raise SystemExit("no core_clk in the VCD")

# Cycles in which each bit changes
core = clock_id["core_clk"]
value = {}
changed = defaultdict(set)   # source -> cycle numbers
cycle = 0
clock_level = "x"
for line in vcd:
    if not line or line[0] == "#":
        continue
    if line[0] in "01xzXZ":
        code, new = line[1:].rstrip("\n"), line[0]
    elif line[0] in "bB":
        new, code = line[1:].split()
    else:
        continue
    if code == core:
        if clock_level == "0" and new == "1":
            cycle += 1
        clock_level = new
        continue
    entries = wanted.get(code)
    if not entries:
        continue
    old = value.get(code)
    value[code] = new
    if old is None:
        continue
    width = max(offset for _, offset in entries) + 1
    old_bits, new_bits = old.rjust(width, old[0] if old[0] in "xz" else "0"), new.rjust(width, new[0] if new[0] in "xz" else "0")
    for source, offset in entries:
        if old_bits[-1 - offset] != new_bits[-1 - offset]:
            changed[source].add(cycle)
if cycle < 1000:
    raise SystemExit(f"only {cycle} core_clk cycles in the VCD")

# Holding power: a line through flop power against the share of cycles in
# which the flop changes
xs, ys = [], []
for source, instance in flops.items():
    xs.append(len(changed[source]) / cycle)
    ys.append(power[instance])
n = len(xs)
mean_x, mean_y = sum(xs) / n, sum(ys) / n
slope = sum((x - mean_x) * (y - mean_y) for x, y in zip(xs, ys)) / sum((x - mean_x) ** 2 for x in xs)
holding = mean_y - slope * mean_x

groups = defaultdict(list)
for source in flops:
    groups[group_of(source)].append(source)

rows = []
for name, bits in groups.items():
    cycles = set().union(*(changed[b] for b in bits))
    share = len(cycles) / cycle
    watts = sum(power[flops[b]] for b in bits)
    unit = name.split(".")[0] if "." in name else "top"
    gates = sorted({gate_of[b] for b in bits})
    # A gated register spends what the report gives while holding
    held = watts * (1 - share) if gates != ["-"] else len(bits) * holding * (1 - share)
    rows.append((unit, name, len(bits), share, watts, held, ",".join(gates)))
rows.sort(key=lambda r: (-r[4]))

with open(out_path, "w") as out:
    out.write(f"# generated by scripts/power_groups.py from the workload run ({cycle} core_clk cycles)\n")
    out.write(f"# flop power = {holding * 1e6:.3f} uW + {slope * 1e6:.3f} uW x change share (fit over {n} flops)\n")
    out.write("unit\tgroup\tbits\tload_share\tflop_mw\tholding_mw\tgate\n")
    for unit, name, bits, share, watts, hold, gates in rows:
        if bits >= min_bits:
            out.write(f"{unit}\t{name}\t{bits}\t{share:.4f}\t{watts * 1e3:.3f}\t{hold * 1e3:.3f}\t{gates}\n")
    units = defaultdict(lambda: [0, 0.0, 0.0])
    for unit, name, bits, share, watts, hold, gates in rows:
        units[unit][0] += bits
        units[unit][1] += watts
        units[unit][2] += hold
    for unit, (bits, watts, hold) in sorted(units.items(), key=lambda item: -item[1][1]):
        out.write(f"# unit {unit}: {bits} bits, {watts * 1e3:.3f} mW, {hold * 1e3:.3f} mW while holding\n")
    small = [r for r in rows if r[2] < min_bits]
    out.write(f"# {len(small)} groups under {min_bits} bits: {sum(r[2] for r in small)} bits, "
              f"{sum(r[4] for r in small) * 1e3:.3f} mW\n")

print(f"cycles {cycle}, flops {n}, holding {holding * 1e6:.3f} uW, slope {slope * 1e6:.3f} uW")
