#!/usr/bin/env python3
"""Hold check of the register-to-register paths inside each clock domain of the routed design."""
import argparse
import json
import re
import shutil
import sys
import threading
from collections import defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from crossings import CheckError, Design, clock_periods, clock_root, comb_inputs  # noqa: E402

def timing_database():
    """Speed grade 8 cell timing of the installed Trellis database, found beside the tools."""
    candidates = []
    for tool in ("ecppack", "nextpnr-ecp5"):
        found = shutil.which(tool)
        if found:
            candidates.append(Path(found).resolve().parent.parent / "share" / "trellis" / "database")
    candidates += [Path("/usr/local/share/trellis/database"), Path("/usr/share/trellis/database")]
    for base in candidates:
        path = base / "ECP5" / "timing" / "speed_8" / "cells.json"
        if path.exists():
            return str(path)
    return None
CLOCK_BUFFERS = {"DCCA": ("CLKI", "CLKO"), "TRELLIS_ECLKBUF": ("ECLKI", "ECLKO"), "ECLKSYNCB": ("ECLKI", "ECLKO")}
IOLOGIC_TYPES = {"IOLOGIC", "SIOLOGIC"}
PIN_ALIASES = {"DI": ("DI", "M"), "M": ("M", "DI")}
LUT_RAM_CAPTURE = re.compile(r"WAD\d|WD\d?|WRE$")
RAM_CAPTURE = re.compile(r"(DI|AD|CE|OCE|WE|CS|RST)[AB]\d*$")
IOLOGIC_CAPTURE = {"TXDATA0", "TXDATA1", "TXDATA2", "TXDATA3", "TXDATA4", "TXDATA5", "TXDATA6",
                   "TSDATA0", "TSDATA1", "CE", "LSR", "LOADN", "MOVE", "DIRECTION", "SLIP"}
IOLOGIC_LAUNCH = {"RXDATA0", "RXDATA1", "RXDATA2", "RXDATA3", "RXDATA4", "RXDATA5", "RXDATA6", "INFF"}


# SDF
class Timing:
    TOKEN = r"((?:\\.|[^\s\\/()])+)"
    NAME = r"((?:\\.|[^\s\\()])+)"
    TRIPLE = r"\((-?\d+)(?::(-?\d+):(-?\d+))?\)"

    def __init__(self, path):
        self.wire = {}
        self.cell = {}
        self.hold = {}
        interconnect = re.compile(rf"\(INTERCONNECT {self.NAME}/{self.TOKEN} {self.NAME}/{self.TOKEN} {self.TRIPLE}")
        iopath = re.compile(rf"\(IOPATH {self.TOKEN} {self.TOKEN} {self.TRIPLE}")
        check = re.compile(rf"\(SETUPHOLD \((?:posedge|negedge) {self.TOKEN}\) \(posedge {self.TOKEN}\) "
                           rf"{self.TRIPLE} {self.TRIPLE}")
        instance = re.compile(rf"\(INSTANCE {self.NAME}\)")
        current = None
        with open(path) as sdf:
            for line in sdf:
                match = interconnect.search(line)
                if match:
                    key = tuple(self.unescape(g) for g in match.groups()[:4])
                    self.wire[key] = self.figure(match.groups()[4:7])
                    continue
                match = instance.search(line)
                if match:
                    current = self.unescape(match.group(1))
                    continue
                match = iopath.search(line)
                if match and current is not None:
                    self.cell[(current, match.group(1), match.group(2))] = self.figure(match.groups()[2:5])
                    continue
                match = check.search(line)
                if match and current is not None:
                    hold = self.figure(match.groups()[5:8])
                    key = (current, match.group(1))
                    old = self.hold.get(key)
                    if old is None or hold[1] > old[1][1]:
                        self.hold[key] = (match.group(2), hold)
                    continue
                if re.search(r"\((INTERCONNECT|IOPATH|SETUPHOLD|SETUP|HOLD|RECREM|RECOVERY|REMOVAL|COND) ", line):
                    raise CheckError(f"{path}: unparsed line: {line.strip()}")
        if not self.wire or not self.cell or not self.hold:
            raise CheckError(f"{path}: no INTERCONNECT, IOPATH or SETUPHOLD entries")

    @staticmethod
    def unescape(text):
        return re.sub(r"\\(.)", r"\1", text)

    @staticmethod
    def figure(groups):
        """Fastest and slowest corner of an SDF value, and whether the SDF gave a single value."""
        values = [int(g) for g in groups if g is not None]
        return (min(values), max(values), len(set(values)) == 1)

    def route(self, source, sink):
        (cell, port), (sink_cell, sink_port) = source, sink
        for alias in PIN_ALIASES.get(sink_port, (sink_port,)):
            found = self.wire.get((cell, port, sink_cell, alias))
            if found:
                return found
        raise CheckError(f"no routed delay for {cell}/{port} -> {sink_cell}/{sink_port}")

    def check(self, cell, port):
        for alias in PIN_ALIASES.get(port, (port,)):
            found = self.hold.get((cell, alias))
            if found:
                return found
        return None


# TRELLIS DATABASE
class Database:
    def __init__(self, path):
        if not path or not Path(path).exists():
            raise CheckError(f"Trellis timing database not found: {path}")
        self.path = path
        self.cells = json.loads(Path(path).read_text())

    def ram_hold(self, design, cell, port):
        key = "DP16KD:REGMODE_A={},REGMODE_B={}".format(design.param(cell, "REGMODE_A", "NOREG"),
                                                         design.param(cell, "REGMODE_B", "NOREG"))
        if key not in self.cells:
            raise CheckError(f"{self.path}: no {key}")
        for entry in self.cells[key]:
            if entry["type"] == "SetupHold" and entry["pin"] == port:
                hold = entry["hold"]
                return entry["clock"][1], (min(hold), max(hold), len(set(hold)) == 1)
        return None

    def lut_ram_read(self, port):
        values = []
        for entry in self.cells["SDPRAME"]:
            if entry["type"] == "IOPath" and entry["from_pin"] == "WCK" and entry["to_pin"].startswith(port):
                values += entry["rising"] + entry["falling"]
        if not values:
            raise CheckError(f"{self.path}: no SDPRAME WCK to {port} delay")
        return (min(values), max(values), len(set(values)) == 1)


# CLOCK TREE
class ClockTree:
    """Routed delays from each clock root to the register clock pins, less the part every pin shares."""

    def __init__(self, design, timing):
        self.design = design
        self.timing = timing
        self.paths = {}
        self.common = {}

    def segments(self, cell, pin):
        found = []
        sink = (cell, pin)
        for _ in range(16):
            bit = self.design.pin(*sink)
            source = self.design.driver.get(bit)
            if source is None:
                break
            wire = self.timing.wire.get(source + sink)
            if wire is None:
                raise CheckError(f"no clock delay for {source[0]}/{source[1]} -> {sink[0]}/{sink[1]}")
            found.append((source + sink, wire))
            buffer = CLOCK_BUFFERS.get(self.design.kind(source[0]))
            if not buffer or source[1] != buffer[1]:
                break
            step = self.timing.cell.get((source[0], buffer[0], buffer[1]))
            if step is None:
                raise CheckError(f"no buffer delay through {source[0]}")
            found.append(((source[0], buffer[0], buffer[1]), step))
            sink = (source[0], buffer[0])
        return found[::-1]

    def add(self, cell, pin, domain):
        path = self.segments(cell, pin)
        self.paths[(cell, pin)] = (domain, path)
        keys = [key for key, _ in path]
        shared = self.common.get(domain)
        if shared is None:
            self.common[domain] = keys
        else:
            length = 0
            while length < min(len(shared), len(keys)) and shared[length] == keys[length]:
                length += 1
            self.common[domain] = shared[:length]

    def spread(self):
        """Segments below the shared part of each tree, how many are single values, and the largest delay."""
        used = {}
        for domain, path in self.paths.values():
            used.update(dict(path[len(self.common[domain]):]))
        values = list(used.values())
        return len(values), sum(1 for v in values if v[2]), max((v[1] for v in values), default=0)

    def arrival(self, cell, pin, domain, latest):
        path = self.paths[(cell, pin)][1][len(self.common[domain]):]
        total = sum(value[1] if latest else value[0] for _, value in path)
        return total, any(value[2] for _, value in path)


# LAUNCH POINTS
def launch_figure(design, timing, database, cell, port):
    """Clock pin, clock-to-out and its source, or None for a pin that launches nothing."""
    kind = design.kind(cell)
    if kind == "TRELLIS_FF":
        if port != "Q":
            return None
        found = timing.cell.get((cell, "CLK", "Q"))
        if found is None:
            raise CheckError(f"no CLK to Q delay for {cell}")
        return "CLK", found, "SDF"
    if kind == "DP16KD":
        if not port.startswith("DO"):
            return None
        for clock in ("CLKA", "CLKB"):
            found = timing.cell.get((cell, clock, port))
            if found:
                return clock, found, "SDF"
        raise CheckError(f"no clock to {port} delay for {cell}")
    if kind == "TRELLIS_COMB" and design.mode(cell) == "DPRAM" and port == "F":
        found = timing.cell.get((cell, "WCK", "F"))
        if found:
            return "WCK", found, "SDF"
        return "WCK", database.lut_ram_read("F"), "database"
    if kind in IOLOGIC_TYPES and port in IOLOGIC_LAUNCH:
        found = timing.cell.get((cell, "CLK", port))
        return ("CLK", found, "SDF") if found else ("CLK", None, "missing")
    if kind == "MULT18X18D" and port.startswith("P"):
        if any(design.pin(cell, f"CLK{i}") is not None for i in range(4)):
            raise CheckError(f"{cell}: registered multiplier, not handled")
    return None


# SEARCH
class Hold:
    def __init__(self, design, timing, database):
        self.design = design
        self.timing = timing
        self.database = database
        self.clocks = ClockTree(design, timing)
        self.launches = {}
        self.index = {}
        self.unmodelled = set()
        self.memo = {}
        self.active = set()
        # Every register must take the rising edge, the only case the search
        # handles. The mux of an unconnected clock pin (the unused port of a
        # block RAM) is left at INV by the packer and clocks nothing.
        for cell, body in design.cells.items():
            for key, pin in (("CLKMUX", "CLK"), ("CLKAMUX", "CLKA"), ("CLKBMUX", "CLKB"), ("WCKMUX", "WCK")):
                if body["parameters"].get(key) == "INV" and body["connections"].get(pin):
                    raise CheckError(f"{cell}: {key} INV, a falling-edge register")

        for cell, body in design.cells.items():
            for port, bits in body["connections"].items():
                if body["port_directions"].get(port) != "output" or not bits or not isinstance(bits[0], int):
                    continue
                found = launch_figure(design, timing, database, cell, port)
                if found is None:
                    continue
                clock_pin, delay, source = found
                domain = clock_root(design, design.pin(cell, clock_pin))
                if delay is None:
                    self.unmodelled.add((cell, port))
                    continue
                self.clocks.add(cell, clock_pin, domain)
                self.launches[(cell, port)] = (domain, clock_pin, delay, source)
                self.index[(cell, port)] = len(self.index)

    def arrival(self, bit, domain):
        """Earliest arrival at a net from any launch of one domain: (ps, single value, launch, launch set)."""
        key = (bit, domain)
        if key in self.memo:
            return self.memo[key]
        if key in self.active:
            raise CheckError(f"combinational loop through {self.design.net_name(bit)}")
        self.active.add(key)
        best = None
        reached = 0
        source = self.design.driver.get(bit)
        if source is not None:
            cell, port = source
            launch = self.launches.get(source)
            if launch and launch[0] == domain:
                clock, _ = self.clocks.arrival(cell, launch[1], domain, latest=False)
                best = (clock + launch[2][0], launch[2][2] or launch[3] != "SDF", source)
                reached = 1 << self.index[source]
            for pin in self.inputs(cell, port):
                net = self.design.pin(cell, pin)
                if net is None:
                    continue
                upstream = self.arrival(net, domain)
                if upstream is None:
                    continue
                wire = self.timing.route(self.design.driver[net], (cell, pin))
                step = self.timing.cell.get((cell, pin, port))
                if step is None:
                    raise CheckError(f"no {pin} to {port} delay for {cell}")
                total = upstream[0] + wire[0] + step[0]
                if best is None or total < best[0]:
                    best = (total, upstream[1] or wire[2] or step[2], upstream[2])
                reached |= upstream[3]
        self.active.discard(key)
        result = None if best is None else best + (reached,)
        self.memo[key] = result
        return result

    def inputs(self, cell, port):
        if self.design.kind(cell) == "TRELLIS_RAMW":
            return [pin for pin in self.design.cells[cell]["connections"]
                    if (cell, pin, port) in self.timing.cell]
        return comb_inputs(self.design, cell, port)

    def capture_pins(self):
        for cell, body in self.design.cells.items():
            kind = body["type"]
            for port, bits in body["connections"].items():
                if body["port_directions"].get(port) != "input" or not bits or not isinstance(bits[0], int):
                    continue
                if kind == "TRELLIS_FF" and port in ("DI", "M", "CE", "LSR"):
                    yield cell, port, "CLK"
                elif kind == "TRELLIS_COMB" and self.design.mode(cell) == "DPRAM" and LUT_RAM_CAPTURE.match(port):
                    yield cell, port, "WCK"
                elif kind == "DP16KD" and RAM_CAPTURE.match(port):
                    yield cell, port, "CLK" + port.rstrip("0123456789")[-1]
                elif kind in IOLOGIC_TYPES and port in IOLOGIC_CAPTURE:
                    yield cell, port, "CLK"

    def requirement(self, cell, port):
        found = self.timing.check(cell, port)
        if found:
            return found[0], found[1], "SDF"
        if self.design.kind(cell) == "DP16KD":
            found = self.database.ram_hold(self.design, cell, port)
            if found:
                return found[0], found[1], "database"
        return None

    def run(self):
        # Clock pins of every capture element join the clock tree first
        captures = []
        for cell, port, default_clock in self.capture_pins():
            required = self.requirement(cell, port)
            clock_pin = required[0] if required else default_clock
            if clock_pin is None or self.design.pin(cell, clock_pin) is None:
                raise CheckError(f"no clock pin for {cell}/{port}")
            domain = clock_root(self.design, self.design.pin(cell, clock_pin))
            self.clocks.add(cell, clock_pin, domain)
            captures.append((cell, port, clock_pin, domain, required))

        results = []
        for cell, port, clock_pin, domain, required in captures:
            bit = self.design.pin(cell, port)
            upstream = self.arrival(bit, domain)
            if upstream is None:
                continue
            if required is None:
                raise CheckError(f"no hold requirement for {cell}/{port} in the SDF or the timing database")
            wire = self.timing.route(self.design.driver[bit], (cell, port))
            clock, clock_single = self.clocks.arrival(cell, clock_pin, domain, latest=True)
            hold = required[1]
            arrival = upstream[0] + wire[0]
            slack = arrival - (clock + hold[1])
            results.append({
                "domain": domain, "capture": cell, "pin": port, "launch": upstream[2], "slack": slack,
                "arrival": arrival, "clock": clock, "hold": hold[1], "hold_source": required[2],
                "single": upstream[1] or wire[2] or hold[2], "clock_single": clock_single,
                "kind": self.design.kind(cell),
                "pairs": upstream[3].bit_count(),
            })
        return results


# REPORT
def label(design, cell, port):
    if design.kind(cell) == "TRELLIS_FF":
        bit = design.pin(cell, "Q")
        return design.net_name(bit) if bit is not None else cell
    return f"{cell}/{port}"


def summarize(design, results, unmodelled, clocks, run):
    domains = defaultdict(list)
    for item in results:
        domains[item["domain"]].append(item)
    lines = [f"Hold check of {run}, from scripts/hold.py.", "",
             "| Clock | Endpoints | Paths | Worst slack (ns) | Launch | Capture | Single values in worst path |",
             "|---|---|---|---|---|---|---|"]
    failures = []
    for domain, items in sorted(domains.items()):
        worst = min(items, key=lambda i: i["slack"])
        pairs = sum(i["pairs"] for i in items)
        lines.append(f"| {domain} | {len(items)} | {pairs} | {worst['slack'] / 1000:.3f} | "
                     f"`{label(design, *worst['launch'])}` | `{label(design, worst['capture'], worst['pin'])}` "
                     f"({worst['pin']}) | {'yes' if worst['single'] else 'no'} |")
        for item in items:
            if item["slack"] < 0:
                failures.append(f"{domain}: slack {item['slack'] / 1000:.3f} ns from "
                                f"{label(design, *item['launch'])} to {label(design, item['capture'], item['pin'])} "
                                f"({item['pin']}), arrival {item['arrival']} ps, clock {item['clock']} ps, "
                                f"hold {item['hold']} ps")
    if not results:
        failures.append("no register-to-register path found")

    kinds = defaultdict(int)
    for item in results:
        kinds[item["kind"]] += 1
    database = sum(1 for i in results if i["hold_source"] == "database")
    single = sum(1 for i in results if i["single"])
    clock_single = sum(1 for i in results if i["clock_single"])
    lines += ["", "Endpoints by capture element: " + ", ".join(f"{k} {v}" for k, v in sorted(kinds.items())) + ".",
              f"Hold requirements from the timing database: {database} of {len(results)} endpoints.",
              f"Endpoints whose earliest data path or hold figure is an SDF single value: {single}.",
              f"Endpoints whose capture clock delay is an SDF single value: {clock_single}.",
              "Clock-tree segments below each clock's shared part: {}, of which single values {}, "
              "largest {} ps.".format(*clocks.spread()),
              f"I/O register outputs without a clock-to-out in the SDF, left out: {len(unmodelled)}.",
              "Constrained clocks without a register-to-register path: "
              + (", ".join(sorted(set(design.periods) - set(domains))) or "none") + "."]
    lines += ["", "Failures:" if failures else "No failures.", ""]
    lines += [f"- {failure}" for failure in failures[:50]]
    if len(failures) > 50:
        lines.append(f"- and {len(failures) - 50} more")
    return "\n".join(lines).rstrip() + "\n", failures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--routed", required=True, help="routed JSON from nextpnr --write")
    parser.add_argument("--sdf", required=True, help="SDF from nextpnr --sdf of the same routing")
    parser.add_argument("--lpf", required=True)
    parser.add_argument("--database", default=timing_database(), help="Trellis cells.json of the speed grade")
    parser.add_argument("--out", required=True, help="markdown report")
    parser.add_argument("--run", default="the routed design", help="label of the run in the report")
    args = parser.parse_args()

    outcome = {}

    def work():
        try:
            design = Design(args.routed, clock_periods(args.lpf))
            timing = Timing(args.sdf)
            check = Hold(design, timing, Database(args.database))
            results = check.run()
            outcome["report"] = summarize(design, results, check.unmodelled, check.clocks, args.run)
        except (CheckError, OSError, KeyError, ValueError) as error:
            outcome["error"] = error

    # Deep carry chains need a larger stack than the main thread has
    sys.setrecursionlimit(200000)
    threading.stack_size(512 * 1024 * 1024)
    worker = threading.Thread(target=work)
    worker.start()
    worker.join()

    if "report" not in outcome:
        print(f"hold: cannot check: {outcome.get('error', 'crashed')}", file=sys.stderr)
        return 2
    report, failures = outcome["report"]
    Path(args.out).parent.mkdir(parents=True, exist_ok=True)
    Path(args.out).write_text(report)
    print(report, end="")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
