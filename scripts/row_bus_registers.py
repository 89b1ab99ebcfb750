#!/usr/bin/env python3

import re
import sys

# Row pins and the row bus registers that drive them
ROW_PINS = {
    "rst_n": "row_rst_n",
    "op_valid": "op_valid",
    "op_sweep": "op_sweep",
    "op_key": "op_key",
    "op_len": "op_len",
    "op_now": "op_now",
    "op_charge": "op_charge",
    "op_byte_rate": "op_byte_rate",
    "op_pkt_rate": "op_pkt_rate",
    "cfg_wr": "row_cfg_wr",
    "cfg_rd": "row_cfg_rd",
    "cfg_addr": "row_cfg_addr",
    "cfg_wdata": "row_cfg_wdata",
}
OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "CON", "SN"}
PASS_CELL = re.compile(r"^(INV|BUF|HB)")
FLOP_CELL = re.compile(r"^DFF")
TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*(?:\[\d+\])?|\[[^\]]*\]|[(){},.;]|'[^\s,)}]*|\d+")


def parse(path):
    with open(path) as file:
        text = re.sub(r"/\*.*?\*/|//[^\n]*", "", file.read(), flags=re.S)
    cells = {}
    for statement in text.split(";"):
        tokens = TOKEN.findall(statement)
        if len(tokens) < 4 or tokens[2] != "(" or tokens[3] != ".":
            continue
        master, name = tokens[0], tokens[1].lstrip("\\")
        pins = {}
        position = 3
        while position < len(tokens) and tokens[position] == ".":
            pin = tokens[position + 1]
            depth = 0
            bits = []
            position += 2
            while position < len(tokens):
                token = tokens[position]
                if token == "(":
                    depth += 1
                elif token == ")":
                    depth -= 1
                    if depth == 0:
                        position += 1
                        break
                elif token not in "{},":
                    bits.append(token)
                position += 1
            pins[pin] = bits
            if position < len(tokens) and tokens[position] == ",":
                position += 1
        cells[name] = (master, pins)
    return cells


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: row_bus_registers.py NETLIST ROW_MASTER")
    netlist, row_master = sys.argv[1], sys.argv[2]
    cells = parse(netlist)

    # DRIVERS
    driver = {}
    for name, (master, pins) in cells.items():
        for pin, bits in pins.items():
            if pin in OUTPUT_PINS and len(bits) == 1:
                driver[bits[0]] = name

    def source(net):
        for _ in range(64):
            name = driver.get(net)
            if name is None:
                return None
            master, pins = cells[name]
            if FLOP_CELL.match(master):
                return name
            if not PASS_CELL.match(master) or "A" not in pins:
                return None
            net = pins["A"][0]
        return None

    # ROWS
    rows = sorted(name for name, (master, _) in cells.items() if master == row_master)
    if not rows:
        sys.exit(f"row_bus_registers: no instance of {row_master} in {netlist}")
    owners = {}
    failures = 0
    print(f"{'row':8} {'pin':14} {'bits':>5} {'own':>5}  other drivers")
    for row in rows:
        index = re.search(r"(\d+)$", row)
        if index is None:
            sys.exit(f"row_bus_registers: no row number in {row}")
        number = int(index.group(1))
        pins = cells[row][1]
        for pin, register in ROW_PINS.items():
            if pin not in pins:
                print(f"{row:8} {pin:14} not connected")
                failures += 1
                continue
            bits = pins[pin][::-1]
            width = len(bits)
            own = 0
            others = set()
            for bit, net in enumerate(bits):
                flop = source(net)
                expected = f"{register}[{number * width + bit}]"
                owners.setdefault(flop, set()).add(row)
                if flop == expected:
                    own += 1
                else:
                    others.add(flop or "no register")
            failures += width - own
            print(f"{row:8} {pin:14} {width:5} {own:5}  {' '.join(sorted(others))}")

    # SHARED REGISTERS
    for flop, loads in sorted(owners.items(), key=lambda item: str(item[0])):
        if flop is not None and len(loads) > 1:
            print(f"register {flop} drives rows {' '.join(sorted(loads))}")
            failures += 1

    print(f"row_bus_registers: {len(rows)} rows, {failures} failures")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
