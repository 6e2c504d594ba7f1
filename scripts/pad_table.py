#!/usr/bin/env python3
# python3 scripts/pad_table.py PADS_CSV OUT_RST --source TEXT [--check OTHER_CSV]
import argparse
import csv
import re
import sys
import textwrap

HEADER = ["bond", "side", "x_um", "y_um", "pad", "cell", "port", "kind"]
SIDES = ["west", "south", "east", "north"]
RESERVED = "reserved, no bond pad"

SIGNAL_KINDS = {"input": "sg13g2_IOPadIn", "output": "sg13g2_IOPadOut30mA"}
SUPPLY_KINDS = {
    "core supply": ("sg13g2_IOPadVdd", "VDD", "core supply, 1.2 V"),
    "core ground": ("sg13g2_IOPadVss", "VSS", "core ground"),
    "I/O supply": ("sg13g2_IOPadIOVdd", "IOVDD", "pad supply, 3.3 V"),
    "I/O ground": ("sg13g2_IOPadIOVss", "IOVSS", "pad ground"),
}

CORE_DOMAIN = "core, 1.2 V (VDD, VSS)"
IO_DOMAIN = "I/O, 3.3 V (IOVDD, IOVSS)"

PORT_FUNCTIONS = [
    (r"rx_clk", "input bus clock, 100 MHz"),
    (r"rxc_label\[(\d+)\]", "core-layer label bit {0}"),
    (r"rxc_tag\[(\d+)\]", "core-layer channel tag bit {0}"),
    (r"rxc_valid", "core-layer cell present"),
    (r"rxc_fec_start", "core-layer FEC-block start"),
    (r"rxe_label\[(\d+)\]", "enhanced-layer label bit {0}, scan input of chain {0}"),
    (r"rxe_tag\[(\d+)\]", "enhanced-layer channel tag bit {0}"),
    (r"rxe_valid", "enhanced-layer cell present"),
    (r"rxe_fec_start", "enhanced-layer FEC-block start"),
    (r"tx_clk", "forwarded core clock"),
    (r"txd_i\[([0-7])\]", "output cell I bit {0}, scan output of chain {0}"),
    (r"txd_i\[(\d+)\]", "output cell I bit {0}"),
    (r"txd_q\[(\d+)\]", "output cell Q bit {0}"),
    (r"txd_valid", "output cell present"),
    (r"txd_frame_start", "first cell of an output frame"),
    (r"txd_tag\[(\d+)\]", "output channel bit {0}"),
    (r"core_clk", "core clock, 87.5 MHz, scan clock 25 MHz"),
    (r"rst_n", "chip reset, active low"),
    (r"spi_sclk", "SPI clock, up to 20 MHz"),
    (r"spi_cs_n", "SPI chip select, active low"),
    (r"spi_mosi", "SPI data in"),
    (r"spi_miso", "SPI data out"),
    (r"irq", "interrupt, active high"),
    (r"scan_en", "scan enable, low in operation"),
    (r"test_mode", "test mode, low in operation"),
]


class PadListError(Exception):
    pass


def number(text):
    value = float(text)
    return f"{value:.3f}".rstrip("0").rstrip(".")


def port_function(port):
    for pattern, text in PORT_FUNCTIONS:
        match = re.fullmatch(pattern, port)
        if match:
            return text.format(*match.groups())
    return None


def read_pad_list(path):
    try:
        with open(path, newline="") as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        raise PadListError(f"{path}: cannot read ({error.strerror})")

    database = None
    rows = []
    ports = set()
    header_seen = False
    for line_number, fields in enumerate(csv.reader(lines), start=1):
        where = f"{path}:{line_number}"
        if not fields or not "".join(fields).strip():
            continue

        # comment and header
        if fields[0].startswith("#"):
            match = re.search(r"from (\S+)\s*$", ",".join(fields))
            if match:
                database = match.group(1)
            continue
        if not header_seen:
            if fields != HEADER:
                raise PadListError(f"{where}: header is '{','.join(fields)}', expected '{','.join(HEADER)}'")
            header_seen = True
            continue

        if len(fields) != len(HEADER):
            raise PadListError(f"{where}: {len(fields)} fields, expected {len(HEADER)}")
        bond, side, x, y, pad, cell, port, kind = (field.strip() for field in fields)

        if not bond.isdigit() or int(bond) != len(rows) + 1:
            raise PadListError(f"{where}: bond '{bond}', expected {len(rows) + 1}")
        if side not in SIDES:
            raise PadListError(f"{where}: side '{side}' is not one of {', '.join(SIDES)}")
        try:
            float(x)
            float(y)
        except ValueError:
            raise PadListError(f"{where}: position '{x}, {y}' is not a number pair")

        pad = pad.replace("\\", "")
        if kind == RESERVED:
            if (pad, cell, port) != ("-", "-", "-"):
                raise PadListError(f"{where}: a reserved site has a pad, cell or port")
        elif kind in SIGNAL_KINDS:
            if cell != SIGNAL_KINDS[kind]:
                raise PadListError(f"{where}: {kind} pad with cell '{cell}'")
            if port_function(port) is None:
                raise PadListError(f"{where}: port '{port}' is not a port of the chip")
            if port in ports:
                raise PadListError(f"{where}: port '{port}' on a second pad")
            ports.add(port)
        elif kind in SUPPLY_KINDS:
            if cell != SUPPLY_KINDS[kind][0]:
                raise PadListError(f"{where}: {kind} pad with cell '{cell}'")
            if port:
                raise PadListError(f"{where}: supply pad with port '{port}'")
        else:
            raise PadListError(f"{where}: unknown kind '{kind}'")
        if kind != RESERVED and not pad:
            raise PadListError(f"{where}: pad instance missing")

        rows.append({"bond": int(bond), "side": side, "x": float(x), "y": float(y), "pad": pad,
                     "cell": cell, "port": port, "kind": kind, "where": where})

    if not header_seen:
        raise PadListError(f"{path}: no header line")
    if not rows:
        raise PadListError(f"{path}: no pads")
    if database is None:
        raise PadListError(f"{path}: no comment line naming the database")
    return database, rows


# bond order runs counter-clockwise from the top of the west side
def check_order(rows):
    if rows[0]["side"] != "west":
        raise PadListError(f"{rows[0]['where']}: bond 1 is not on the west side")
    previous = None
    for row in rows:
        rank = SIDES.index(row["side"])
        along = {"west": -row["y"], "south": row["x"], "east": row["y"], "north": -row["x"]}[row["side"]]
        if previous is not None and (rank, along) <= previous:
            raise PadListError(f"{row['where']}: bond {row['bond']} breaks the counter-clockwise order")
        previous = (rank, along)


def describe(row):
    kind = row["kind"]
    if kind == RESERVED:
        return "reserved", "none", "monitor supply site, I/O filler, no bond pad", "monitor, not assigned"
    if kind in SUPPLY_KINDS:
        _, net, text = SUPPLY_KINDS[kind]
        domain = CORE_DOMAIN if net in ("VDD", "VSS") else IO_DOMAIN
        instance = re.sub(r"\.u_cell$", "", row["pad"])
        return f"{net} (``{instance}``)", f"``{row['cell']}``", text, domain
    return f"``{row['port']}``", f"``{row['cell']}``", port_function(row["port"]), IO_DOMAIN


def list_table(header, body, widths):
    lines = [".. list-table::", "   :header-rows: 1", f"   :widths: {' '.join(str(w) for w in widths)}", ""]
    for cells in [header] + body:
        lines.append(f"   * - {cells[0]}")
        lines.extend(f"     - {cell}" for cell in cells[1:])
    return lines


def render(title, source, database, rows, check_database):
    reserved = [row["bond"] for row in rows if row["kind"] == RESERVED]
    lines = [title, "=" * len(title), ""]
    text = (f"Generated by ``scripts/pad_table.py`` from the pad list of {source}, which "
            f"``scripts/pad_list.tcl`` wrote from ``{database}``.")
    if check_database:
        text += f" The pad list written from ``{check_database}`` has the same rows."
    lines += textwrap.wrap(text, 100) + [""]

    text = ("Bond 1 is the northernmost pad of the west side, and the numbering runs counter-clockwise "
            "round the die.")
    if reserved:
        if reserved == list(range(reserved[0], reserved[-1] + 1)):
            bonds = f"{reserved[0]} to {reserved[-1]}"
        else:
            bonds = ", ".join(str(bond) for bond in reserved)
        text += (f" Bonds {bonds} are the sites reserved for the monitor's supplies. They hold I/O filler "
                 "and no bond pad.")
    text += " Positions are the bond pad centres in die coordinates."
    lines += textwrap.wrap(text, 100) + [""]

    counts = []
    for side in SIDES:
        on_side = [row for row in rows if row["side"] == side]
        signal = sum(row["kind"] in SIGNAL_KINDS for row in on_side)
        supply = sum(row["kind"] in SUPPLY_KINDS for row in on_side)
        spare = sum(row["kind"] == RESERVED for row in on_side)
        counts.append([side, str(signal), str(supply), str(spare), str(len(on_side))])
    counts.append(["all", *(str(sum(int(line[column]) for line in counts)) for column in range(1, 5))])
    lines += list_table(["side", "signal pads", "supply pads", "reserved sites", "sites"], counts,
                        [2, 2, 2, 2, 2])
    lines.append("")

    body = []
    for row in rows:
        name, cell, function, domain = describe(row)
        body.append([str(row["bond"]), name, row["side"], f"{number(row['x'])}, {number(row['y'])}", cell,
                     function, domain])
    lines += list_table(["bond", "pad", "side", "position (um)", "cell", "function", "supply domain"], body,
                        [1, 3, 1, 2, 3, 4, 3])
    lines.append("")
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description="pad table document from the pad list")
    parser.add_argument("pads", help="pad list written by scripts/pad_list.tcl")
    parser.add_argument("output", help="reStructuredText file to write")
    parser.add_argument("--source", required=True, help="run and commit that the pad list comes from")
    parser.add_argument("--check", help="a second pad list, such as the final database's, that must match")
    parser.add_argument("--title", default="Kholm-TI pad list")
    arguments = parser.parse_args()

    try:
        database, rows = read_pad_list(arguments.pads)
        check_order(rows)
        check_database = None
        if arguments.check:
            check_database, check_rows = read_pad_list(arguments.check)
            strip = lambda row: {key: value for key, value in row.items() if key != "where"}
            if len(check_rows) != len(rows):
                raise PadListError(f"{arguments.check}: {len(check_rows)} sites against {len(rows)} "
                                   f"in {arguments.pads}")
            for row, other in zip(rows, check_rows):
                if strip(row) != strip(other):
                    raise PadListError(f"{other['where']}: bond {other['bond']} differs from {row['where']}")
        text = render(arguments.title, arguments.source, database, rows, check_database)
    except PadListError as error:
        print(f"pad_table: FAIL ({error})", file=sys.stderr)
        return 1

    with open(arguments.output, "w") as handle:
        handle.write(text)
    print(f"pad_table: {len(rows)} sites written to {arguments.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
