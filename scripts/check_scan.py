#!/usr/bin/env python3
# ==========================================================================
# check_scan.py
# Scan chains, lockup latches and clock gate test enables
# ==========================================================================

import argparse
import collections
import csv
import fnmatch
import os
import re
import subprocess
import sys
import tempfile

SEGMENTS = 12
CHAINS = 48
PARTITIONS = CHAINS // SEGMENTS
BALANCE_LIMIT = 0.05
LOCKUP_CELL = "DLLx1_ASAP7_75t_R"
SHIFT_CLOCK_GATE = "u_test_clocking/u_shift_clock0"
TIMEOUT_SECONDS = 600

# Instances, pins and ports of a database, one record a line
DUMP_TCL = r"""
read_db $::env(CHECK_DATABASE)
set block [ord::get_db_block]
set out [open $::env(CHECK_DUMP) w]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  puts $out "I\t[$inst getName]\t[$master getName]\t[$master getType]"
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    set direction [expr {[$iterm isOutputSignal] ? "out" : "in"}]
    puts $out "P\t[$inst getName]\t[[$iterm getMTerm] getName]\t[$net getName]\t$direction"
  }
}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net ne "NULL"} {
    puts $out "B\t[$bterm getName]\t[$net getName]\t[string tolower [$bterm getIoType]]"
  }
}
close $out
"""


class Netlist:
    def __init__(self, path):
        self.master = {}
        self.kind = {}
        self.pins = collections.defaultdict(dict)
        self.driver = {}
        self.loads = collections.defaultdict(list)
        self.port_net = {}
        self.net_ports = collections.defaultdict(list)
        with open(path) as dump:
            for line in dump:
                fields = line.rstrip("\n").split("\t")
                if fields[0] == "I":
                    self.master[fields[1]] = fields[2]
                    self.kind[fields[1]] = fields[3]
                elif fields[0] == "P":
                    inst, pin, net, direction = fields[1:]
                    self.pins[inst][pin] = net
                    if direction == "out":
                        self.driver[net] = (inst, pin)
                    else:
                        self.loads[net].append((inst, pin))
                elif fields[0] == "B":
                    name, net, direction = fields[1:]
                    self.port_net[name] = net
                    self.net_ports[net].append(name)
                    if direction == "input":
                        self.driver[net] = ("port", name)

    def is_buffer(self, inst):
        return re.match(r"(BUF|HB|INV)", self.master.get(inst, "")) is not None

    def is_flop(self, inst):
        return re.match(r"(SDF|DFF)", self.master.get(inst, "")) is not None

    def is_scan_flop(self, inst):
        return self.master.get(inst, "").startswith("SDF")

    def source(self, net):
        """Source behind buffers: ("port", name), ("cell", inst) or None,
        with the count of inverters passed."""
        inversions = 0
        for _ in range(1000):
            if net is None or net not in self.driver:
                return None, inversions
            inst, pin = self.driver[net]
            if inst == "port":
                return ("port", pin), inversions
            if not self.is_buffer(inst):
                return ("cell", inst), inversions
            if self.master[inst].startswith("INV"):
                inversions += 1
            net = self.pins[inst].get("A")
        return None, inversions

    def clock_root(self, inst, pin="CLK"):
        net = self.pins[inst].get(pin)
        for _ in range(1000):
            if net is None or net not in self.driver:
                return None
            cell, cell_pin = self.driver[net]
            if cell == "port":
                return ("port", cell_pin)
            if self.is_buffer(cell):
                net = self.pins[cell].get("A")
            elif self.master[cell].startswith("ICG"):
                net = self.pins[cell].get("CLK")
            else:
                return ("cell", cell)
        return None

    def scan_successors(self, net, accepts):
        """Scan inputs fed by a net behind buffers, as (inst, pin), and scan
        output ports, as ("port", name)."""
        found = []
        pending = [net]
        seen = set()
        while pending:
            net = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            for port in self.net_ports.get(net, []):
                if port.startswith("scan_out"):
                    found.append(("port", port))
            for inst, pin in self.loads.get(net, []):
                if self.is_buffer(inst):
                    if "Y" in self.pins[inst]:
                        pending.append(self.pins[inst]["Y"])
                elif accepts(inst, pin):
                    found.append((inst, pin))
        return found


def dump_database(database, work):
    if not os.path.isfile(database):
        raise CheckError(f"no database {database}")
    stem = os.path.splitext(os.path.basename(database))[0]
    dump = os.path.join(work, f"{os.path.basename(os.path.dirname(database))}_{stem}.dump")
    with tempfile.NamedTemporaryFile("w", suffix=".tcl", dir=work, delete=False) as script:
        script.write(DUMP_TCL)
    environment = dict(os.environ, CHECK_DATABASE=database, CHECK_DUMP=dump)
    try:
        result = subprocess.run(
            ["openroad", "-no_init", "-no_splash", "-exit", "-threads", "1", script.name],
            env=environment, capture_output=True, text=True, timeout=TIMEOUT_SECONDS)
    except FileNotFoundError:
        raise CheckError("openroad not found")
    except subprocess.TimeoutExpired:
        raise CheckError(f"reading {database} took over {TIMEOUT_SECONDS} s")
    finally:
        os.unlink(script.name)
    if result.returncode != 0 or not os.path.isfile(dump):
        raise CheckError(f"reading {database} failed:\n{result.stdout[-2000:]}{result.stderr[-2000:]}")
    return Netlist(dump)


def read_records(path):
    if not os.path.isfile(path):
        raise CheckError(f"no chain record {path}")
    chains = collections.defaultdict(list)
    with open(path) as records:
        for row in csv.DictReader(records, delimiter="\t"):
            chains[int(row["chain"])].append((row["kind"], row["instance"]))
    return chains


class CheckError(Exception):
    pass


class Report:
    def __init__(self):
        self.failures = []
        self.lines = []

    def fail(self, message):
        self.failures.append(message)
        self.lines.append("FAIL " + message)

    def note(self, message):
        self.lines.append(message)


def is_first_stage(name):
    return "stage1" in name


# ==========================================================================
# Chain tracing
# ==========================================================================

def scan_input(netlist):
    def accepts(inst, pin):
        return (pin == "SI" and netlist.is_scan_flop(inst)) or \
               (pin == "D" and netlist.master.get(inst, "").startswith("DLL")) or \
               (pin.startswith("scan_in[") and netlist.kind.get(inst) == "BLOCK")
    return accepts


def follow(netlist, net, report, label):
    """Scan elements from a net up to a scan output port."""
    accepts = scan_input(netlist)
    elements = []
    visited = set()
    while True:
        successors = netlist.scan_successors(net, accepts)
        if len(successors) != 1:
            report.fail(f"{label}: {len(successors)} scan successors after "
                        f"{elements[-1] if elements else 'the input'}: {successors[:4]}")
            return elements, None
        inst, pin = successors[0]
        if inst == "port":
            return elements, pin
        if inst in visited:
            report.fail(f"{label}: loop at {inst}")
            return elements, None
        visited.add(inst)
        elements.append(inst)
        if netlist.master[inst].startswith("DLL"):
            net = netlist.pins[inst].get("Q")
        elif netlist.is_scan_flop(inst):
            net = netlist.pins[inst].get("QN")
        else:
            report.fail(f"{label}: chain enters {inst} ({netlist.master[inst]})")
            return elements, None


def check_partition(netlist, records, report):
    segments = {}
    for segment in range(SEGMENTS):
        label = f"partition segment {segment}"
        start = netlist.port_net.get(f"scan_in[{segment}]")
        if start is None:
            report.fail(f"{label}: scan_in[{segment}] is not connected")
            continue
        elements, end = follow(netlist, start, report, label)
        if end is not None and end != f"scan_out[{segment}]":
            report.fail(f"{label}: ends at {end}")
        for inst in elements:
            if not netlist.is_scan_flop(inst):
                report.fail(f"{label}: holds {inst} ({netlist.master[inst]})")
        if elements and is_first_stage(elements[-1]):
            report.fail(f"{label}: ends on synchronizer first stage {elements[-1]}")
        expected = [name for kind, name in records.get(segment, []) if kind == "flop"]
        if elements != expected:
            report.fail(f"{label}: {len(elements)} flops differ from the "
                        f"{len(expected)} in the stitch record")
        segments[segment] = elements

    flops = [inst for inst in netlist.master if netlist.is_flop(inst)]
    placed = collections.Counter(inst for elements in segments.values() for inst in elements)
    for inst in flops:
        if placed[inst] != 1:
            report.fail(f"partition flop {inst} is in {placed[inst]} segments")
    roots = {netlist.clock_root(inst) for inst in flops}
    if len(roots) != 1:
        report.fail(f"partition flops have {len(roots)} clock roots: {sorted(map(str, roots))[:4]}")
    lengths = [len(segments.get(segment, [])) for segment in range(SEGMENTS)]
    report.note(f"partition: {len(flops)} flops, segments of {min(lengths)} to {max(lengths)}")
    return segments, len(flops)


def check_top(netlist, records, segments, partition_flops, report):
    if SHIFT_CLOCK_GATE not in netlist.master:
        report.fail(f"no {SHIFT_CLOCK_GATE}")

    flops = [inst for inst in netlist.master if netlist.is_flop(inst)]
    excluded = [inst for inst in flops if netlist.clock_root(inst) == ("port", "test_clk")]
    scan_flops = [inst for inst in flops if inst not in excluded]
    for inst in excluded:
        for pin in ("SE", "SI"):
            source, _ = netlist.source(netlist.pins[inst].get(pin))
            if source is None or source[0] != "cell" or \
               not netlist.master[source[1]].startswith("TIELO"):
                report.fail(f"test_clk flop {inst} has {pin} from {source}, not a tie low")

    lengths = {}
    shares = {}
    placed = collections.Counter()
    latches = 0
    for chain in range(CHAINS):
        partition, segment = divmod(chain, SEGMENTS)
        label = f"chain {chain}"
        start = netlist.port_net.get(f"scan_in[{chain}]")
        entry = netlist.scan_successors(start, scan_input(netlist)) if start else []
        wanted = (f"u_partition{partition}", f"scan_in[{segment}]")
        if entry != [wanted]:
            report.fail(f"{label}: scan_in[{chain}] reaches {entry}, not {wanted[0]}/{wanted[1]}")

        exit_net = netlist.pins.get(f"u_partition{partition}", {}).get(f"scan_out[{segment}]")
        if exit_net is None:
            report.fail(f"{label}: u_partition{partition}/scan_out[{segment}] is not connected")
            continue
        elements, end = follow(netlist, exit_net, report, label)
        if end is not None and end != f"scan_out[{chain}]":
            report.fail(f"{label}: ends at {end}")
        latch_found = bool(elements) and netlist.master[elements[0]] == LOCKUP_CELL
        if not latch_found:
            report.fail(f"{label}: no {LOCKUP_CELL} after u_partition{partition}/scan_out[{segment}]")
        else:
            latches += 1
            root, inversions = netlist.source(netlist.pins[elements[0]].get("CLK"))
            if root != ("cell", SHIFT_CLOCK_GATE) or inversions:
                report.fail(f"{label}: lockup latch {elements[0]} is clocked from {root}, not shift_clk0")
        share = elements[1:] if latch_found else elements
        for inst in share:
            if not netlist.is_scan_flop(inst):
                report.fail(f"{label}: holds {inst} ({netlist.master[inst]}) after its lockup latch")
            elif netlist.clock_root(inst) == ("port", "test_clk"):
                report.fail(f"{label}: holds test_clk flop {inst}")
        if share and is_first_stage(share[-1]):
            report.fail(f"{label}: ends on synchronizer first stage {share[-1]}")

        expected = [name for kind, name in records.get(chain, [])]
        if elements != expected:
            report.fail(f"{label}: {len(elements)} elements differ from the "
                        f"{len(expected)} in the stitch record")
        placed.update(share)
        shares[chain] = len(share)
        lengths[chain] = len(segments.get(segment, [])) + len(share)

    for inst in scan_flops:
        if placed[inst] != 1:
            report.fail(f"top flop {inst} is in {placed[inst]} chains")
    all_latches = [inst for inst, master in netlist.master.items() if master.startswith("DLL")]
    if latches != CHAINS or len(all_latches) != CHAINS:
        report.fail(f"{latches} lockup latches in chains and {len(all_latches)} in the top, "
                    f"not {CHAINS}")

    # Balance
    if len(lengths) == CHAINS:
        target = partition_flops / SEGMENTS + len(scan_flops) / CHAINS
        longest = max(lengths.values())
        shortest = min(lengths.values())
        spread = (longest - shortest) / longest
        worst = max(abs(length - target) / target for length in lengths.values())
        report.note(f"top: {len(scan_flops)} scan flops, {len(excluded)} on test_clk left out, "
                    f"shares of {min(shares.values())} to {max(shares.values())}, {latches} lockup latches")
        report.note(f"chains: {shortest} to {longest} flops, F/12 + T/48 = {target:.1f}, "
                    f"spread {100 * spread:.2f}%, worst deviation {100 * worst:.2f}%")
        if spread > BALANCE_LIMIT or worst > BALANCE_LIMIT:
            report.fail(f"chain balance {100 * max(spread, worst):.2f}% exceeds {100 * BALANCE_LIMIT:.0f}%")


# ==========================================================================
# Clock gates
# ==========================================================================

def gated_sinks(netlist, inst):
    flops = macros = 0
    pending = [netlist.pins[inst].get("GCLK")]
    seen = set()
    while pending:
        net = pending.pop()
        if net is None or net in seen:
            continue
        seen.add(net)
        for sink, pin in netlist.loads.get(net, []):
            master = netlist.master[sink]
            if netlist.is_buffer(sink) or master.startswith("ICG"):
                pending.extend(net for pin, net in netlist.pins[sink].items()
                               if pin in ("Y", "GCLK"))
            elif netlist.is_flop(sink):
                flops += 1
            elif netlist.kind.get(sink) == "BLOCK":
                macros += 1
    return flops, macros


def check_gates(netlist, level, report):
    counts = collections.Counter()
    for inst, master in sorted(netlist.master.items()):
        if not master.startswith("ICG"):
            continue
        flops, macros = gated_sinks(netlist, inst)
        source, inversions = netlist.source(netlist.pins[inst].get("SE"))
        if source and source[0] == "cell":
            source = ("cell", netlist.master[source[1]].split("x")[0])
        label = f"{level} clock gate {inst}"
        if inversions:
            report.fail(f"{label}: test enable passes {inversions} inverters")
        short = inst.rsplit("/", 1)[-1].rsplit(".", 1)[-1]
        if fnmatch.fnmatch(short, "enable_gate_*"):
            expected = [("port", "scan_en")]
        elif flops and not macros:
            expected = [("port", "scan_en"), ("port", "test_mode")]
        elif macros and not flops:
            expected = [("cell", "TIELO")]
        elif not flops and not macros:
            counts["clock source"] += 1
            continue
        else:
            report.fail(f"{label}: gates {flops} flops and {macros} macros")
            continue
        if source not in expected:
            report.fail(f"{label}: test enable from {source}, expected one of {expected}")
        counts[f"{source[1]}"] += 1
    report.note(f"{level} clock gates by test enable: " +
                ", ".join(f"{name} {count}" for name, count in sorted(counts.items())))


# ==========================================================================
# Main
# ==========================================================================

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--partition", default="build/rob_partition/5_scan.odb")
    parser.add_argument("--top", default="build/rob_top/5_scan.odb")
    parser.add_argument("--partition-record", default="build/rob_partition/5_scan_chains.tsv")
    parser.add_argument("--top-record", default="build/rob_top/5_scan_chains.tsv")
    parser.add_argument("--work", default="build/scan/check")
    parser.add_argument("--partition-only", action="store_true",
                        help="segments of the placed partition alone, as in CI, where the top is not placed")
    arguments = parser.parse_args()

    os.makedirs(arguments.work, exist_ok=True)
    report = Report()
    try:
        partition = dump_database(arguments.partition, arguments.work)
        segments, partition_flops = check_partition(
            partition, read_records(arguments.partition_record), report)
        check_gates(partition, "partition", report)
        if arguments.partition_only:
            report.lines.append("note: the top's shares, lockup latches and chain balance were not checked")
        else:
            top = dump_database(arguments.top, arguments.work)
            check_top(top, read_records(arguments.top_record), segments, partition_flops, report)
            check_gates(top, "top", report)
    except CheckError as error:
        report.fail(str(error))

    for line in report.lines:
        print(line)
    if report.failures:
        print(f"CHECK SCAN FAIL ({len(report.failures)} failures)")
        return 1
    print("CHECK SCAN PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
