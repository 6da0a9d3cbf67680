#!/usr/bin/env python3
# Pin and bank check
import argparse
import json
import os
import re
import sys

PACKAGE = "CABGA554"
PACKAGE_IO = 259

BANK_SIDE = {0: "top", 1: "top", 2: "right", 3: "right", 4: "bottom", 6: "left", 7: "left", 8: "config"}
BANK_VOLTAGE = {0: "1.8", 1: "1.8", 2: "1.8", 3: "1.8", 4: "3.3", 6: "2.5", 7: "2.5"}
VOLTAGE_IO_TYPES = {"1.8": {"LVCMOS18"}, "2.5": {"LVCMOS25"}, "3.3": {"LVCMOS33"}}

# Interface of each port, by name, and the banks it may use
INTERFACES = [
    ("osc_clk", r"osc_clk$", {2}),
    ("RGMII and PHY management", r"(rgmii_|phy_|mdc$|mdio$)", {6, 7}),
    ("SRAM A", r"sram_a_", {2, 3}),
    ("SRAM B", r"sram_b_", {0, 1}),
    ("host port", r"(qspi_|host_|bypass_)", {4}),
]

# Clock inputs that must sit on a named clock pin
CLOCK_PINS = {
    "osc_clk": "PCLKT2_0",
    "rgmii_rxc[0]": "PCLKT6_0",
    "rgmii_rxc[1]": "PCLKT6_1",
    "rgmii_rxc[2]": "PCLKT7_0",
    "rgmii_rxc[3]": "PCLKT7_1",
}

# Interfaces of the plan table in the clock and pin document, by a word of their name
PLAN_INTERFACES = [
    ("RGMII", r"(rgmii_|phy_)"),
    ("PHY management", r"(mdc|mdio)$"),
    ("SRAM A", r"sram_a_"),
    ("SRAM B", r"sram_b_"),
    ("oscillator", r"osc_clk$"),
    ("Host port", r"(qspi_|host_|bypass_)"),
]
PLAN_DOC = os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))), "doc", "pins_and_clocks.rst")

# EHXPLLL settings: 125 MHz in, VCO 450 MHz, output divide with coarse and fine phase
PLL = {
    "CLKI_DIV": 5,
    "CLKFB_DIV": 6,
    "CLKOP": (3, 2, 0),
    "CLKOS": (5, 4, 0),
    "CLKOS2": (3, 2, 0),
    "CLKOS3": (3, 2, 2),
}

IOBUF_KEYS = {"IO_TYPE", "DRIVE", "SLEWRATE", "PULLMODE", "HYSTERESIS", "OPENDRAIN", "TERMINATION"}
DRIVES = {"4", "8", "12", "16"}

LOCATE_RE = re.compile(r'LOCATE\s+COMP\s+"([^"]+)"\s+SITE\s+"([^"]+)"$')
IOBUF_RE = re.compile(r'IOBUF\s+PORT\s+"([^"]+)"((?:\s+\w+=\w+)*)$')
FREQUENCY_RE = re.compile(r'FREQUENCY\s+(PORT|NET)\s+"([^"]+)"\s+([0-9.]+)\s+MHZ$')
DOC_ROW_RE = re.compile(r'^\s+"([^"]+)", (\w+), (\d+), (\w+), (\w+), "([^"]*)", "[^"]*"$')


def read_list_tables(path):
    """Return (section title, rows) for every list-table of an RST file, rows as lists of cells."""
    with open(path) as handle:
        lines = handle.read().splitlines()
    tables = []
    title = ""
    index = 0
    while index < len(lines):
        line = lines[index]
        if index + 1 < len(lines) and line.strip() and re.match(r"^([=~\-^])\1+$", lines[index + 1]) \
                and len(lines[index + 1]) >= len(line.strip()):
            title = line.strip()
        if not line.startswith(".. list-table::"):
            index += 1
            continue
        rows = []
        index += 1
        while index < len(lines) and (not lines[index].strip() or lines[index].startswith(" ")):
            text = lines[index]
            row_match = re.match(r"^\s+\* - ?(.*)$", text)
            cell_match = re.match(r"^\s+- ?(.*)$", text)
            if row_match:
                rows.append([row_match.group(1).strip()])
            elif cell_match and rows:
                rows[-1].append(cell_match.group(1).strip())
            elif text.strip() and rows and not text.strip().startswith(":"):
                rows[-1][-1] = (rows[-1][-1] + " " + text.strip()).strip()
            index += 1
        tables.append((title, rows))
    return tables


def find_table(tables, header, errors, path):
    for title, rows in tables:
        if rows and rows[0] == header:
            return rows[1:]
    errors.append("%s: no table with the columns %s" % (path, ", ".join(header)))
    return []


def megahertz(text):
    match = re.match(r"^([0-9.]+) MHz\b", text)
    return float(match.group(1)) if match else None


def check_clock_plan(path, ports, locate, balls, frequency, errors):
    """Compare the LPF frequencies and the PLL settings with the clock table of the document."""
    tables = read_list_tables(path)
    rows = find_table(tables, ["Clock", "Frequency", "Source", "Network", "Logic"], errors, path)
    clocks = {}
    pin_clock = {}
    pll_clock = {}
    for row in rows:
        if len(row) != 5:
            errors.append("%s: clock row with %d cells: %s" % (path, len(row), row[0]))
            continue
        name, rate, source = row[0], megahertz(row[1]), row[2]
        if rate is None:
            errors.append("%s: cannot read the frequency of %s: %s" % (path, name, row[1]))
            continue
        match = re.match(r"^(\w+)\[(\d+):(\d+)\]$", name)
        names = ["%s[%d]" % (match.group(1), bit) for bit in range(int(match.group(2)), int(match.group(3)) + 1)] \
            if match else [name]
        for clock in names:
            clocks[clock] = rate
        functions = re.findall(r"PCLKT\d_\d", source)
        if functions and len(functions) != len(names):
            errors.append("%s: %s lists %d clock pins for %d clocks" % (path, name, len(functions), len(names)))
        for clock, function in zip(names, functions):
            pin_clock[function] = clock
        match = re.match(r"^EHXPLLL (CLKOP|CLKOS|CLKOS2|CLKOS3)\b", source)
        if match:
            pll_clock[match.group(1)] = name
    print("check_pins: %d clocks in %s" % (len(clocks), os.path.relpath(path)))

    # Every clock input takes the FREQUENCY of its documented clock
    expected = {}
    for port, function in CLOCK_PINS.items():
        clock = pin_clock.get(function)
        if clock is None:
            errors.append("%s: no clock enters on %s (%s)" % (path, function, port))
            continue
        expected[("PORT", port)] = (clock, clocks[clock])
        if port in ports and frequency.get(("PORT", port)) != clocks[clock]:
            found = frequency.get(("PORT", port))
            errors.append("%s (%s) needs FREQUENCY PORT %g MHZ, the LPF has %s"
                          % (port, clock, clocks[clock], "none" if found is None else "%g MHZ" % found))

    # A PLL output may be constrained by net name, and then at its documented rate
    reference = expected.get(("PORT", "osc_clk"), (None, None))[1]
    if reference is not None:
        vco = reference / PLL["CLKI_DIV"] * PLL["CLKFB_DIV"] * PLL["CLKOP"][0]
        if not 400.0 <= vco <= 800.0:
            errors.append("PLL VCO at %g MHz is outside 400-800 MHz" % vco)
        for output in ("CLKOP", "CLKOS", "CLKOS2", "CLKOS3"):
            clock = pll_clock.get(output)
            if clock is None:
                errors.append("%s: no clock is taken from EHXPLLL %s" % (path, output))
                continue
            rate = vco / PLL[output][0]
            if abs(rate - clocks[clock]) > 0.01:
                errors.append("PLL %s gives %s %.3f MHz, the document says %g MHz" % (output, clock, rate, clocks[clock]))
    for (kind, name), value in sorted(frequency.items()):
        if kind == "NET":
            clock = re.split(r"[/.]", name)[-1]
            if clock not in pll_clock.values():
                errors.append("FREQUENCY NET %s names no PLL clock of %s" % (name, path))
            elif value != clocks[clock]:
                errors.append("FREQUENCY NET %s is %g MHZ, %s runs at %g MHz" % (name, value, clock, clocks[clock]))
        elif (kind, name) not in expected and name in ports:
            errors.append("FREQUENCY PORT %s, which is not a clock input" % name)


def check_pin_plan(path, ports, locate, iobuf, balls, errors):
    """Compare the side, banks, I/O standard and pin count of every interface with the plan tables."""
    tables = read_list_tables(path)
    rows = find_table(tables, ["Interface", "Side", "Banks", "VCCIO", "I/O standard", "Pins"], errors, path)
    claimed = {}
    used = 0
    for row in rows:
        if len(row) != 6:
            errors.append("%s: plan row with %d cells: %s" % (path, len(row), row[0]))
            continue
        interface, side, bank_text, voltage, io_type, count = row
        if interface == "Total":
            match = re.match(r"^(\d+) of (\d+)$", count)
            if not match:
                errors.append("%s: cannot read the total %s" % (path, count))
            elif (int(match.group(1)), int(match.group(2))) != (len(locate), PACKAGE_IO):
                errors.append("%s: total says %s, the LPF places %d of %d" % (path, count, len(locate), PACKAGE_IO))
            continue
        patterns = [pattern for word, pattern in PLAN_INTERFACES if word in interface]
        if len(patterns) != 1:
            errors.append("%s: cannot tell the ports of plan row %s" % (path, interface))
            continue
        banks = {int(number) for number in re.findall(r"\d+", re.sub(r"\([^)]*\)", "", bank_text))}
        members = [port for port in ports if re.match(patterns[0], port)]
        if not count.isdigit() or int(count) != len(members):
            errors.append("%s: %s has %s pins, the port list has %d" % (path, interface, count, len(members)))
        for port in members:
            claimed.setdefault(port, []).append(interface)
            ball = locate.get(port, (None, 0))[0]
            if ball not in balls:
                continue
            bank = balls[ball]["bank"]
            if bank not in banks or BANK_SIDE[bank] != side:
                errors.append("%s on %s in bank %d (%s side), the plan puts %s on the %s side in bank %s"
                              % (port, ball, bank, BANK_SIDE[bank], interface, side, bank_text))
            port_type = iobuf.get(port, ({}, 0))[0].get("IO_TYPE")
            if port_type != io_type:
                errors.append("%s is %s, the plan gives %s %s" % (port, port_type, interface, io_type))
            if BANK_VOLTAGE.get(bank) is not None and "%s V" % BANK_VOLTAGE[bank] != voltage:
                errors.append("%s: %s at %s, but bank %d runs at %s V" % (path, interface, voltage, bank, BANK_VOLTAGE[bank]))
        used += len(members)
    for port in ports:
        if len(claimed.get(port, [])) != 1:
            errors.append("%s: %s is in %d rows of the plan" % (path, port, len(claimed.get(port, []))))

    # Compare the bank use table with the placed ports
    rows = find_table(tables, ["Bank", "Side", "VCCIO", "Used", "Balls"], errors, path)
    for row in rows:
        if len(row) != 5 or not row[0].isdigit():
            errors.append("%s: cannot read bank row %s" % (path, " | ".join(row)))
            continue
        bank = int(row[0])
        size = sum(1 for info in balls.values() if info["bank"] == bank)
        placed = sum(1 for ball, _ in locate.values() if ball in balls and balls[ball]["bank"] == bank)
        if bank in BANK_VOLTAGE and (row[1] != BANK_SIDE[bank] or row[2] != "%s V" % BANK_VOLTAGE[bank]):
            errors.append("%s: bank %d is %s at %s, the script has %s at %s V"
                          % (path, bank, row[1], row[2], BANK_SIDE[bank], BANK_VOLTAGE[bank]))
        if row[3] != str(placed) or row[4] != str(size):
            errors.append("%s: bank %d uses %s of %s, the LPF places %d of %d" % (path, bank, row[3], row[4], placed, size))


def load_balls(iodb_path):
    with open(iodb_path) as handle:
        iodb = json.load(handle)
    metadata = {(m["row"], m["col"], m["pio"]): m for m in iodb["pio_metadata"]}
    balls = {}
    for ball, site in iodb["packages"][PACKAGE].items():
        info = metadata[(site["row"], site["col"], site["pio"])]
        balls[ball] = {"bank": info["bank"], "function": info.get("function", "")}
    return balls


def load_ports(path, errors):
    ports = {}
    with open(path) as handle:
        for number, raw in enumerate(handle, 1):
            line = raw.split("#", 1)[0].strip()
            if not line:
                continue
            fields = line.split()
            if len(fields) != 3 or fields[0] not in ("input", "output", "inout") or not fields[2].isdigit():
                errors.append("%s:%d: cannot parse port line: %s" % (path, number, raw.rstrip()))
                continue
            direction, name, width = fields[0], fields[1], int(fields[2])
            if width == 1:
                ports[name] = direction
            else:
                for bit in range(width):
                    ports["%s[%d]" % (name, bit)] = direction
    return ports


def load_lpf(path, errors):
    locate = {}
    iobuf = {}
    frequency = {}
    with open(path) as handle:
        text = handle.read()
    lines = []
    for number, raw in enumerate(text.splitlines(), 1):
        line = raw.split("#", 1)[0].split("//", 1)[0].strip()
        if line:
            lines.append((number, line))
    for number, line in lines:
        if not line.endswith(";"):
            errors.append("%s:%d: statement does not end with ';': %s" % (path, number, line))
            continue
        statement = line[:-1].strip()
        match = LOCATE_RE.match(statement)
        if match:
            port, ball = match.groups()
            if port in locate:
                errors.append("%s:%d: %s located twice" % (path, number, port))
            locate[port] = (ball, number)
            continue
        match = IOBUF_RE.match(statement)
        if match:
            port = match.group(1)
            settings = dict(item.split("=") for item in match.group(2).split())
            unknown = set(settings) - IOBUF_KEYS
            if unknown:
                errors.append("%s:%d: unknown IOBUF setting %s" % (path, number, ", ".join(sorted(unknown))))
            if port in iobuf:
                errors.append("%s:%d: IOBUF for %s given twice" % (path, number, port))
            iobuf[port] = (settings, number)
            continue
        match = FREQUENCY_RE.match(statement)
        if match:
            kind, name, value = match.groups()
            frequency[(kind, name)] = float(value)
            continue
        errors.append("%s:%d: unparsed statement: %s" % (path, number, line))
    return locate, iobuf, frequency


def write_stub(path, ports_path):
    """Write a small top with every port, the PLL and a register per clock, for the tool run."""
    widths = []
    with open(ports_path) as handle:
        for raw in handle:
            line = raw.split("#", 1)[0].strip()
            if line:
                direction, name, width = line.split()
                widths.append((direction, name, int(width)))
    lines = ["// Pin check stub, written by scripts/check_pins.py", "", "module shun_top ("]
    declarations = []
    for direction, name, width in widths:
        vector = "" if width == 1 else "[%d:0] " % (width - 1)
        declarations.append("  %s logic %s%s" % (direction if direction != "inout" else "inout wire",
                                                  vector, name))
    lines.append(",\n".join(d.replace("inout wire logic", "inout wire") for d in declarations))
    lines.append(");")
    inputs = [name for direction, name, _ in widths
              if direction in ("input", "inout") and name not in ("osc_clk", "rgmii_rxc")]
    lines += [
        "",
        "  // Generate the PLL clocks",
        "  logic sram_clk, lookup_clk, capture_clk_a, capture_clk_b, pll_lock;",
        "  (* FREQUENCY_PIN_CLKI=\"125\", FREQUENCY_PIN_CLKOP=\"150\", FREQUENCY_PIN_CLKOS=\"90\", "
        "FREQUENCY_PIN_CLKOS2=\"150\", FREQUENCY_PIN_CLKOS3=\"150\" *)",
        "  EHXPLLL #(.CLKI_DIV(%d), .CLKFB_DIV(%d), .FEEDBK_PATH(\"CLKOP\"),"  % (PLL["CLKI_DIV"], PLL["CLKFB_DIV"]),
    ]
    for output in ("CLKOP", "CLKOS", "CLKOS2", "CLKOS3"):
        div, cphase, fphase = PLL[output]
        lines.append("    .%s_ENABLE(\"ENABLED\"), .%s_DIV(%d), .%s_CPHASE(%d), .%s_FPHASE(%d),"
                     % (output, output, div, output, cphase, output, fphase))
    lines += [
        "    .OUTDIVIDER_MUXA(\"DIVA\"), .OUTDIVIDER_MUXB(\"DIVB\"), .OUTDIVIDER_MUXC(\"DIVC\"), .OUTDIVIDER_MUXD(\"DIVD\"),",
        "    .PLLRST_ENA(\"DISABLED\"), .INTFB_WAKE(\"DISABLED\"), .STDBY_ENABLE(\"DISABLED\"), .DPHASE_SOURCE(\"DISABLED\")",
        "  ) pll (.CLKI(osc_clk), .CLKFB(sram_clk), .CLKOP(sram_clk), .CLKOS(lookup_clk), .CLKOS2(capture_clk_a),",
        "    .CLKOS3(capture_clk_b), .LOCK(pll_lock), .RST(1'b0), .STDBY(1'b0), .PHASESEL0(1'b0), .PHASESEL1(1'b0),",
        "    .PHASEDIR(1'b0), .PHASESTEP(1'b0), .PHASELOADREG(1'b0), .PLLWAKESYNC(1'b0), .ENCLKOP(1'b0),",
        "    .ENCLKOS(1'b0), .ENCLKOS2(1'b0), .ENCLKOS3(1'b0), .CLKINTFB(), .INTLOCK(), .REFCLK());",
        "",
        "  // Fold every input into one register per clock",
        "  logic [3:0] rx_fold;",
        "  for (genvar p = 0; p < 4; p++) begin : rx",
        "    always_ff @(posedge rgmii_rxc[p]) rx_fold[p] <= ^{rgmii_rxd[4 * p +: 4], rgmii_rx_ctl[p]};",
        "  end",
        "",
        "  logic [15:0] core_fold;",
        "  always_ff @(posedge osc_clk) core_fold <= {core_fold[14:0], ^{rx_fold, pll_lock, %s}};" % ", ".join(inputs),
        "",
        "  logic [7:0] sram_fold, lookup_fold, capture_fold;",
        "  always_ff @(posedge lookup_clk) lookup_fold <= {lookup_fold[6:0], core_fold[15]};",
        "  always_ff @(posedge capture_clk_a) capture_fold[3:0] <= {capture_fold[2:0], ^sram_a_dq};",
        "  always_ff @(posedge capture_clk_b) capture_fold[7:4] <= {capture_fold[6:4], ^sram_b_dq};",
        "  always_ff @(posedge sram_clk) sram_fold <= {sram_fold[6:0], ^{lookup_fold, capture_fold}};",
        "",
        "  // Drive every output from the folds",
    ]
    for direction, name, width in widths:
        if direction == "input":
            continue
        source = "sram_fold[%d]" % (len(name) % 8) if name.startswith("sram_") else "core_fold[%d]" % (len(name) % 16)
        value = "{%d{%s}}" % (width, source)
        if direction == "output":
            lines.append("  assign %s = %s;" % (name, value))
        else:
            enable = "sram_fold[7]" if name.startswith("sram_") else "core_fold[0]"
            lines.append("  assign %s = %s ? %s : 'z;" % (name, enable, value))
    lines += ["", "endmodule", ""]
    with open(path, "w") as handle:
        handle.write("\n".join(lines))


def check_doc(path, ports, locate, iobuf, balls, errors):
    """Compare the port table of the interface document with the constraints."""
    rows = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            match = DOC_ROW_RE.match(line.rstrip("\n"))
            if not match:
                continue
            port, ball, bank, direction, io_type, settings = match.groups()
            if port in rows:
                errors.append("%s:%d: %s listed twice" % (path, number, port))
            rows[port] = (number, ball, int(bank), direction, io_type, settings)
    for port, direction in ports.items():
        if port not in rows:
            errors.append("%s: no row for %s" % (path, port))
            continue
        number, ball, bank, doc_direction, io_type, settings = rows[port]
        lpf_ball = locate.get(port, ("", 0))[0]
        lpf_settings = dict(iobuf.get(port, ({}, 0))[0])
        lpf_io_type = lpf_settings.pop("IO_TYPE", "")
        lpf_rest = " ".join("%s=%s" % item for item in lpf_settings.items())
        expected = (lpf_ball, balls.get(lpf_ball, {}).get("bank", -1), direction, lpf_io_type, lpf_rest)
        if (ball, bank, doc_direction, io_type, settings) != expected:
            errors.append("%s:%d: %s documented as %s, constrained as %s"
                          % (path, number, port, (ball, bank, doc_direction, io_type, settings), expected))
    for port in rows:
        if port not in ports:
            errors.append("%s:%d: %s is not a top-level port" % (path, rows[port][0], port))
    return len(rows)


def interface_of(port):
    for name, pattern, banks in INTERFACES:
        if re.match(pattern, port):
            return name, banks
    return None, None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lpf", required=True)
    parser.add_argument("--ports", required=True)
    parser.add_argument("--iodb", required=True)
    parser.add_argument("--stub", help="also write a stub top with every port for the tool run")
    parser.add_argument("--doc", help="interface document whose port table must match the LPF")
    parser.add_argument("--plan", default=PLAN_DOC, help="pin and clock document with the plan and clock tables")
    args = parser.parse_args()

    if args.stub:
        write_stub(args.stub, args.ports)
        print("check_pins: wrote stub top %s" % args.stub)

    for path in (args.lpf, args.ports, args.iodb):
        if not os.path.isfile(path):
            print("check_pins: error: cannot read %s" % path)
            print("check_pins: FAIL")
            return 1

    errors = []
    print("check_pins: reading %s" % args.iodb)
    balls = load_balls(args.iodb)
    print("check_pins: %d balls in %s" % (len(balls), PACKAGE))
    if len(balls) != PACKAGE_IO:
        errors.append("package has %d I/O balls, expected %d" % (len(balls), PACKAGE_IO))
    ports = load_ports(args.ports, errors)
    print("check_pins: %d port bits in %s" % (len(ports), args.ports))
    locate, iobuf, frequency = load_lpf(args.lpf, errors)
    print("check_pins: %d located, %d buffered, %d frequencies in %s"
          % (len(locate), len(iobuf), len(frequency), args.lpf))

    # Compare the port list with the constraints
    for port in ports:
        if port not in locate:
            errors.append("%s has no LOCATE" % port)
        if port not in iobuf:
            errors.append("%s has no IOBUF" % port)
    for port in sorted(set(locate) | set(iobuf)):
        if port not in ports:
            errors.append("%s is constrained but is not a top-level port" % port)

    # Check balls, banks and sides
    users = {}
    for port, (ball, number) in sorted(locate.items()):
        if ball not in balls:
            errors.append("line %d: %s on unknown ball %s" % (number, port, ball))
            continue
        users.setdefault(ball, []).append(port)
        bank = balls[ball]["bank"]
        interface, allowed = interface_of(port)
        if interface is None:
            errors.append("line %d: %s belongs to no known interface" % (number, port))
        elif bank not in allowed:
            errors.append("line %d: %s (%s) on ball %s in bank %d (%s side), expected bank %s"
                          % (number, port, interface, ball, bank, BANK_SIDE[bank],
                             " or ".join(str(b) for b in sorted(allowed))))
        if bank not in BANK_VOLTAGE:
            errors.append("line %d: %s on ball %s in bank %d, which holds no user I/O here"
                          % (number, port, ball, bank))
            continue
        settings = iobuf.get(port, ({}, 0))[0]
        io_type = settings.get("IO_TYPE")
        if io_type is None:
            errors.append("%s has no IO_TYPE" % port)
        elif io_type not in VOLTAGE_IO_TYPES[BANK_VOLTAGE[bank]]:
            errors.append("%s is %s but bank %d runs at %s V"
                          % (port, io_type, bank, BANK_VOLTAGE[bank]))
    for ball, names in sorted(users.items()):
        if len(names) > 1:
            errors.append("ball %s used by %s" % (ball, ", ".join(names)))

    # Check drive settings by direction
    for port, direction in sorted(ports.items()):
        settings = iobuf.get(port, ({}, 0))[0]
        if direction in ("output", "inout"):
            if settings.get("DRIVE") not in DRIVES:
                errors.append("%s (%s) needs DRIVE of %s" % (port, direction, "/".join(sorted(DRIVES, key=int))))
            if settings.get("SLEWRATE") not in ("FAST", "SLOW"):
                errors.append("%s (%s) needs SLEWRATE FAST or SLOW" % (port, direction))
        elif "DRIVE" in settings or "SLEWRATE" in settings:
            errors.append("%s is an input and takes no DRIVE or SLEWRATE" % port)

    # Check clock pins and their frequencies
    for port, function in CLOCK_PINS.items():
        if port not in ports:
            errors.append("clock input %s is not a top-level port" % port)
            continue
        ball = locate.get(port, (None, 0))[0]
        if ball in balls and balls[ball]["function"] != function:
            errors.append("%s on %s (%s), must be on %s"
                          % (port, ball, balls[ball]["function"] or "no clock function", function))
    for (kind, name) in frequency:
        if kind == "PORT" and name not in ports:
            errors.append("FREQUENCY on %s, which is not a top-level port" % name)

    # Compare the pin plan and the clock plan
    if not os.path.isfile(args.plan):
        errors.append("cannot read %s" % args.plan)
    else:
        check_clock_plan(args.plan, ports, locate, balls, frequency, errors)
        check_pin_plan(args.plan, ports, locate, iobuf, balls, errors)

    # Compare the documented port table
    if args.doc:
        if not os.path.isfile(args.doc):
            errors.append("cannot read %s" % args.doc)
        else:
            count = check_doc(args.doc, ports, locate, iobuf, balls, errors)
            print("check_pins: %d port rows in %s" % (count, args.doc))

    # Count by bank
    per_bank = {}
    for port, (ball, _) in locate.items():
        if ball in balls:
            per_bank[balls[ball]["bank"]] = per_bank.get(balls[ball]["bank"], 0) + 1
    for bank in sorted(BANK_SIDE):
        size = sum(1 for info in balls.values() if info["bank"] == bank)
        print("check_pins: bank %d (%s) %d of %d" % (bank, BANK_SIDE[bank], per_bank.get(bank, 0), size))
    print("check_pins: I/O used %d of %d" % (len(users), PACKAGE_IO))

    for error in errors:
        print("check_pins: error: " + error)
    if errors:
        print("check_pins: FAIL, %d errors" % len(errors))
        return 1
    print("check_pins: pass")
    return 0


if __name__ == "__main__":
    sys.exit(main())
