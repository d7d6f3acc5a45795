#!/usr/bin/env python3
import argparse
import json
import re
import shutil
import subprocess
import sys
import tempfile
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
DEVICE = "LFE5U-85F"
PACKAGE = "CABGA381"

# PLAN RULES
IO_VOLTAGE = {
    "LVDS": 2.5, "LVCMOS25": 2.5, "LVCMOS33": 3.3, "LVCMOS18": 1.8,
    "LVCMOS15": 1.5, "LVCMOS12": 1.2,
}
DIFFERENTIAL = {"LVDS"}
BANK_VOLTAGE = {0: 3.3, 1: 3.3, 2: 2.5, 3: 2.5, 6: 2.5, 7: 2.5, 8: 3.3}
TRUE_LVDS_OUTPUT_BANKS = {2, 3, 6, 7}
LEFT, RIGHT, TOP = {6, 7}, {2, 3}, {0, 1}

# Port groups in order of precedence: name pattern, banks allowed, I/O standard
GROUPS = [
    (r"porta_(rx|tx)_\w+", LEFT, "LVDS"),
    (r"portb_(rx|tx)_\w+", RIGHT, "LVDS"),
    (r"rel_\w+", LEFT, "LVCMOS25"),
    (r"qspi_\w+|osc_100m|reset_n", RIGHT, "LVCMOS25"),
    (r"sram_(cen_n|zz|mode)", {8}, "LVCMOS33"),
    (r"sram_\w+", TOP, "LVCMOS33"),
]

RECEIVE_LINKS = {
    "porta": ("porta_rx_clk", r"porta_rx_(frame|data\[\d+\])"),
    "portb": ("portb_rx_clk", r"portb_rx_(frame|data\[\d+\])"),
}
OSCILLATOR = "osc_100m"
RELEASE_CLOCK = "rel_clk"

CLOCK_PORTS = {"osc_100m": 100, "porta_rx_clk": 300, "portb_rx_clk": 300, "rel_clk": 150}
CLOCK_NETS = {
    "core_clk": 75, "sram_clock": 150,
    "porta_tx_eclk_bank7": 300, "porta_tx_eclk_bank6": 300, "porta_tx_sclk": 150,
    "portb_tx_eclk_bank2": 300, "portb_tx_eclk_bank3": 300, "portb_tx_sclk": 150,
    "porta_rx_sclk": 150, "portb_rx_sclk": 150,
}

IOBUF_VALUES = {
    "IO_TYPE": set(IO_VOLTAGE),
    "PULLMODE": {"UP", "DOWN", "NONE", "KEEPER"},
    "DRIVE": {"4", "8", "12", "16"},
    "SLEWRATE": {"FAST", "SLOW"},
    "DIFFRESISTOR": {"100"},
}
SYSCONFIG_VOLTAGE = {"3.3": 3.3, "2.5": 2.5, "1.8": 1.8, "1.5": 1.5, "1.2": 1.2}


class PlanError(Exception):
    pass


# DATABASE
def find_iodb(explicit):
    candidates = []
    if explicit:
        candidates.append(Path(explicit))
    else:
        candidates += installed_databases()
    for base in candidates:
        iodb = base / "ECP5" / DEVICE / "iodb.json"
        if iodb.is_file():
            return iodb
    raise PlanError("Trellis iodb.json for %s not found (tried %s)" % (DEVICE, ", ".join(map(str, candidates))))


def installed_databases():
    candidates = []
    for tool in ("ecppack", "nextpnr-ecp5"):
        found = shutil.which(tool)
        if found:
            candidates.append(Path(found).resolve().parent.parent / "share" / "trellis" / "database")
    candidates += [Path("/usr/local/share/trellis/database"), Path("/usr/share/trellis/database")]
    return candidates


def load_balls(iodb_path):
    iodb = json.loads(iodb_path.read_text())
    if PACKAGE not in iodb.get("packages", {}):
        raise PlanError("package %s missing from %s" % (PACKAGE, iodb_path))
    metadata = {(m["row"], m["col"], m["pio"]): m for m in iodb["pio_metadata"]}
    balls, sites = {}, {}
    for ball, loc in iodb["packages"][PACKAGE].items():
        key = (loc["row"], loc["col"], loc["pio"])
        if key not in metadata:
            raise PlanError("ball %s has no PIO metadata in %s" % (ball, iodb_path))
        meta = metadata[key]
        balls[ball] = {"bank": meta["bank"], "row": key[0], "col": key[1], "pio": key[2],
                       "function": meta.get("function", "")}
        sites[key] = ball
    return balls, sites


def partner_ball(info, sites):
    other = {"A": "B", "B": "A", "C": "D", "D": "C"}[info["pio"]]
    return sites.get((info["row"], info["col"], other))


# TOP-LEVEL PORTS
def top_ports(top_file):
    if not shutil.which("yosys"):
        raise PlanError("yosys not found on PATH, cannot read %s" % top_file)
    with tempfile.TemporaryDirectory() as scratch:
        out = Path(scratch) / "ports.json"
        run = subprocess.run(["yosys", "-q", "-p", "read_verilog %s; proc; write_json %s" % (top_file, out)],
                             capture_output=True, text=True)
        if run.returncode != 0 or not out.is_file():
            raise PlanError("yosys could not read %s:\n%s" % (top_file, run.stderr))
        design = json.loads(out.read_text())
    if "policer_top" not in design["modules"]:
        raise PlanError("module policer_top not found in %s" % top_file)
    ports = {}
    for name, port in design["modules"]["policer_top"]["ports"].items():
        width = len(port["bits"])
        if width == 1 and "offset" not in port:
            ports[name] = port["direction"]
            continue
        offset = port.get("offset", 0)
        for index in range(width):
            bit = offset + (width - 1 - index if port.get("upto") else index)
            ports["%s[%d]" % (name, bit)] = port["direction"]
    return ports


# LPF
def parse_lpf(text):
    plan = {"locate": {}, "iobuf": {}, "port_clock": {}, "net_clock": {}, "sysconfig": {}}
    body = "\n".join(re.split(r"#|//", line, maxsplit=1)[0] for line in text.splitlines())
    statements = body.split(";")
    if statements[-1].strip():
        raise PlanError("LPF ends without ';': %r" % statements[-1].strip()[:60])
    for statement in statements[:-1]:
        words = statement.split()
        if not words:
            continue
        verb = words[0]
        if verb == "LOCATE":
            match = re.fullmatch(r'LOCATE\s+COMP\s+"([^"]+)"\s+SITE\s+"([^"]+)"', " ".join(words))
            if not match:
                raise PlanError("unparsed LOCATE: %s" % " ".join(words))
            name, ball = match.groups()
            if name in plan["locate"]:
                raise PlanError("%s is located twice" % name)
            plan["locate"][name] = ball
        elif verb == "IOBUF":
            match = re.fullmatch(r'IOBUF\s+PORT\s+"([^"]+)"((?:\s+\w+=\S+)+)', " ".join(words))
            if not match:
                raise PlanError("unparsed IOBUF: %s" % " ".join(words))
            name = match.group(1)
            settings = plan["iobuf"].setdefault(name, {})
            for setting in match.group(2).split():
                key, value = setting.split("=", 1)
                settings[key] = value
        elif verb == "FREQUENCY":
            match = re.fullmatch(r'FREQUENCY\s+(PORT|NET)\s+"([^"]+)"\s+([\d.]+)\s+MHz', " ".join(words))
            if not match:
                raise PlanError("unparsed FREQUENCY: %s" % " ".join(words))
            kind, name, value = match.groups()
            plan["port_clock" if kind == "PORT" else "net_clock"][name] = float(value)
        elif verb == "SYSCONFIG":
            for setting in words[1:]:
                if "=" not in setting:
                    raise PlanError("unparsed SYSCONFIG setting %s" % setting)
                key, value = setting.split("=", 1)
                plan["sysconfig"][key] = value
        else:
            raise PlanError("statement not understood by this check: %s" % " ".join(words))
    return plan


# CHECKS
def check(plan, ports, balls, sites, clock_gen_text):
    errors = []
    notes = []
    located = {}

    # Every port placed once, with a standard
    for name in sorted(set(plan["locate"]) - set(ports)):
        errors.append("%s is located but is not a port of policer_top" % name)
    for name in sorted(set(plan["iobuf"]) - set(ports)):
        errors.append("%s has an IOBUF but is not a port of policer_top" % name)
    for name in sorted(ports):
        if name not in plan["locate"]:
            errors.append("%s has no LOCATE" % name)
            continue
        if "IO_TYPE" not in plan["iobuf"].get(name, {}):
            errors.append("%s has no IO_TYPE" % name)
            continue
        ball = plan["locate"][name]
        if ball not in balls:
            errors.append("%s: ball %s does not exist in %s" % (name, ball, PACKAGE))
            continue
        located[name] = ball

    owner = {}
    for name, ball in located.items():
        if ball in owner:
            errors.append("%s and %s share ball %s" % (owner[ball], name, ball))
        owner[ball] = name

    # Attribute values
    for name, settings in plan["iobuf"].items():
        for key, value in settings.items():
            if key not in IOBUF_VALUES:
                errors.append("%s: IOBUF attribute %s is not one this plan uses" % (name, key))
            elif value not in IOBUF_VALUES[key]:
                errors.append("%s: %s=%s is not a legal value" % (name, key, value))

    # Standards, pairs and drive
    bank_voltages = {}
    for name, ball in located.items():
        info = balls[ball]
        settings = plan["iobuf"][name]
        iotype = settings["IO_TYPE"]
        if iotype not in IO_VOLTAGE:
            continue
        direction = ports[name]
        bank_voltages.setdefault(info["bank"], {}).setdefault(IO_VOLTAGE[iotype], []).append(name)
        if iotype in DIFFERENTIAL:
            partner = partner_ball(info, sites)
            if direction == "output":
                if info["bank"] not in TRUE_LVDS_OUTPUT_BANKS:
                    errors.append("%s: LVDS output on ball %s in bank %d, which has no true LVDS driver"
                                  % (name, ball, info["bank"]))
                if info["pio"] != "A" or partner is None:
                    errors.append("%s: LVDS output on ball %s (PIO %s) is not on the A pin of a bonded A/B pair"
                                  % (name, ball, info["pio"]))
            else:
                if info["pio"] not in ("A", "C") or partner is None:
                    errors.append("%s: LVDS input on ball %s (PIO %s) is not the true pin of a bonded pair"
                                  % (name, ball, info["pio"]))
            if partner is not None and partner in owner:
                errors.append("%s: complement ball %s is taken by %s" % (name, partner, owner[partner]))
            for key in ("PULLMODE", "DRIVE"):
                if key in settings:
                    errors.append("%s: %s has no effect on a differential pin" % (name, key))
        elif "DIFFRESISTOR" in settings:
            errors.append("%s: DIFFRESISTOR on a single-ended pin" % name)
        if "DIFFRESISTOR" in settings and direction != "input":
            errors.append("%s: DIFFRESISTOR on an output" % name)
        if "DRIVE" in settings and IO_VOLTAGE[iotype] != 3.3:
            errors.append("%s: DRIVE is applied by Trellis only on 3.3 V pins" % name)

    # One VCCIO per bank, as planned
    for bank, voltages in sorted(bank_voltages.items()):
        if len(voltages) > 1:
            detail = ", ".join("%.1f V (%s)" % (v, " ".join(sorted(n)[:3])) for v, n in sorted(voltages.items()))
            errors.append("bank %d mixes VCCIO: %s" % (bank, detail))
        for voltage in voltages:
            if BANK_VOLTAGE.get(bank) != voltage:
                errors.append("bank %d is planned at %s V but carries %.1f V standards"
                              % (bank, BANK_VOLTAGE.get(bank), voltage))
    if 8 in bank_voltages:
        config = plan["sysconfig"].get("CONFIG_IOVOLTAGE")
        if config is None:
            errors.append("bank 8 is used but SYSCONFIG CONFIG_IOVOLTAGE is not set")
        elif SYSCONFIG_VOLTAGE.get(config) not in bank_voltages[8]:
            errors.append("SYSCONFIG CONFIG_IOVOLTAGE=%s disagrees with the bank 8 standards" % config)

    # Groups, sides and standards
    for name, ball in located.items():
        base = name.split("[")[0]
        for pattern, banks, iotype in GROUPS:
            if re.fullmatch(pattern, base):
                if balls[ball]["bank"] not in banks:
                    errors.append("%s: ball %s is in bank %d, outside banks %s"
                                  % (name, ball, balls[ball]["bank"], sorted(banks)))
                if plan["iobuf"][name]["IO_TYPE"] != iotype:
                    errors.append("%s: IO_TYPE %s, the plan gives %s"
                                  % (name, plan["iobuf"][name]["IO_TYPE"], iotype))
                break
        else:
            errors.append("%s belongs to no group of the pin plan" % name)

    # Receive clock and lanes share one bank and its edge clocks
    for link, (clock, lanes) in RECEIVE_LINKS.items():
        if clock not in located:
            continue
        info = balls[located[clock]]
        pclk = re.fullmatch(r"PCLKT(\d)_[01]", info["function"])
        if not pclk:
            errors.append("%s: ball %s (%s) is not a PCLK true pin"
                          % (clock, located[clock], info["function"] or "plain I/O"))
        elif int(pclk.group(1)) != info["bank"]:
            errors.append("%s: %s serves bank %s, not bank %d" % (clock, info["function"], pclk.group(1), info["bank"]))
        lane_banks = {balls[b]["bank"] for n, b in located.items() if re.fullmatch(lanes, n)}
        if not lane_banks:
            errors.append("%s: no receive lanes found" % link)
        elif lane_banks != {info["bank"]}:
            errors.append("%s: receive clock in bank %d, lanes in banks %s"
                          % (link, info["bank"], sorted(lane_banks)))

    if RELEASE_CLOCK in located:
        function = balls[located[RELEASE_CLOCK]]["function"]
        if not function.startswith("PCLKT"):
            errors.append("%s: ball %s is not a PCLK true pin" % (RELEASE_CLOCK, located[RELEASE_CLOCK]))

    # Oscillator on a PLL input of a PLL that clock_gen uses
    if OSCILLATOR in located:
        function = balls[located[OSCILLATOR]]["function"]
        gpll = re.fullmatch(r"(ULC|URC|LLC|LRC)_GPLL\dT_IN", function)
        if gpll:
            corner = gpll.group(1)[:2]
            if not re.search(r'BEL\s*=\s*"X\d+/Y\d+/EHXPLL_%s"' % corner, clock_gen_text):
                errors.append("%s enters the %s PLL input, but clock_gen fixes no PLL at EHXPLL_%s"
                              % (OSCILLATOR, gpll.group(1), corner))
            else:
                notes.append("%s on %s (%s) feeds EHXPLL_%s directly"
                             % (OSCILLATOR, located[OSCILLATOR], function, corner))
        elif function.startswith("PCLKT"):
            notes.append("%s on %s (%s) reaches the PLLs over the primary clock network"
                         % (OSCILLATOR, located[OSCILLATOR], function))
        else:
            errors.append("%s: ball %s (%s) is neither a GPLL nor a PCLK true input"
                          % (OSCILLATOR, located[OSCILLATOR], function or "plain I/O"))

    # Clock constraints
    for name, mhz in CLOCK_PORTS.items():
        if plan["port_clock"].get(name) != mhz:
            errors.append("FREQUENCY PORT %s should be %d MHz, found %s" % (name, mhz, plan["port_clock"].get(name)))
    for name, mhz in CLOCK_NETS.items():
        if plan["net_clock"].get(name) != mhz:
            errors.append("FREQUENCY NET %s should be %d MHz, found %s" % (name, mhz, plan["net_clock"].get(name)))

    return errors, notes, located


def summary(located, balls, plan):
    banks = {}
    for name, ball in located.items():
        banks.setdefault(balls[ball]["bank"], []).append(plan["iobuf"][name]["IO_TYPE"])
    lines = []
    for bank in sorted(banks):
        total = sum(1 for b in balls.values() if b["bank"] == bank)
        types = sorted(set(banks[bank]))
        pins = sum(2 if t in DIFFERENTIAL else 1 for t in banks[bank])
        lines.append("  bank %d: %2d ports, %2d of %2d balls, %s" % (bank, len(banks[bank]), pins, total, " ".join(types)))
    return lines


def run_checks(lpf_text, ports, balls, sites, clock_gen_text):
    plan = parse_lpf(lpf_text)
    return check(plan, ports, balls, sites, clock_gen_text) + (plan,)


# PLANTED FAULTS
def run_cases(case_dir, lpf_text, ports, balls, sites, clock_gen_text):
    cases = sorted(Path(case_dir).glob("*.case"))
    if not cases:
        raise PlanError("no *.case files in %s" % case_dir)
    failures = 0
    for case in cases:
        edits, expect = [], None
        for line in case.read_text().splitlines():
            if line.startswith("find "):
                edits.append([line[5:], None])
            elif line.startswith("replace "):
                if not edits or edits[-1][1] is not None:
                    raise PlanError("%s: 'replace' without 'find'" % case.name)
                edits[-1][1] = line[8:]
            elif line.startswith("expect "):
                expect = line[7:]
            elif line.strip():
                raise PlanError("%s: line not understood: %s" % (case.name, line))
        if not edits or expect is None or any(r is None for _, r in edits):
            raise PlanError("%s: needs find, replace and expect lines" % case.name)
        text = lpf_text
        for find, replace in edits:
            if text.count(find) != 1:
                raise PlanError("%s: '%s' occurs %d times in the LPF" % (case.name, find, text.count(find)))
            text = text.replace(find, replace)
        try:
            errors = run_checks(text, ports, balls, sites, clock_gen_text)[0]
        except PlanError as error:
            errors = [str(error)]
        caught = [e for e in errors if expect in e]
        if caught:
            print("caught   %-32s %s" % (case.stem, caught[0]))
        else:
            failures += 1
            print("MISSED   %-32s expected '%s', got %s" % (case.stem, expect, errors or "no error"))
    return failures


def main():
    parser = argparse.ArgumentParser(description="Check the LPF against the pin and bank plan and the Trellis database.")
    parser.add_argument("--lpf", default=str(ROOT / "constr" / "policer.lpf"))
    parser.add_argument("--top", default=str(ROOT / "rtl" / "policer_top.v"))
    parser.add_argument("--clock-gen", default=str(ROOT / "rtl" / "clock_gen.v"))
    parser.add_argument("--database", help="Trellis database directory")
    parser.add_argument("--cases", help="directory of planted faults, each of which must be caught")
    args = parser.parse_args()

    try:
        iodb = find_iodb(args.database)
        balls, sites = load_balls(iodb)
        ports = top_ports(args.top)
        clock_gen_text = Path(args.clock_gen).read_text()
        lpf_text = Path(args.lpf).read_text()
        errors, notes, located, plan = run_checks(lpf_text, ports, balls, sites, clock_gen_text)
    except (PlanError, OSError) as error:
        print("check_pins: cannot check: %s" % error)
        return 2

    print("check_pins: %s, %d ports, iodb %s" % (args.lpf, len(ports), iodb))
    for line in summary(located, balls, plan):
        print(line)
    for note in notes:
        print("  note: %s" % note)
    for error in errors:
        print("  ERROR: %s" % error)
    if errors:
        print("check_pins: FAIL, %d errors" % len(errors))
        return 1
    print("check_pins: PASS")

    if args.cases:
        try:
            missed = run_cases(args.cases, lpf_text, ports, balls, sites, clock_gen_text)
        except PlanError as error:
            print("check_pins: cannot run cases: %s" % error)
            return 2
        if missed:
            print("check_pins: FAIL, %d planted faults missed" % missed)
            return 1
        print("check_pins: every planted fault caught")
    return 0


if __name__ == "__main__":
    sys.exit(main())
