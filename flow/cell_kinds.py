import re

# kinds by master
KINDS = (
    ("macro", r"^RM_IHPSG13"),
    ("filler", r"^sg13g2_(fill|decap)"),
    ("tap", r"^sg13g2_tap|TAP"),
    ("antenna diode", r"^sg13g2_antenna"),
    ("tie", r"^sg13g2_tie"),
    ("scan flop", r"^sg13g2_sdf"),
    ("delay cell", r"^sg13g2_dlygate"),
    ("other flop or latch", r"^sg13g2_(df|dlh|dll|sdl)"),
    ("clock gate", r"^sg13g2_(s?lgcp)"),
    ("buffer", r"^sg13g2_buf"),
    ("inverter", r"^sg13g2_inv"),
)

# buffers and delay cells by the stage that names them
ORIGINS = (
    ("port buffer", r"^(input|output)\d+$"),
    ("scan_en tree", r"^scan_en_"),
    ("clock trunk, tap and trim", r"^clk_(core|ctrl)_(trunk|h)"),
    ("clock tree", r"^clkbuf|^clkload|_split\d*$"),
    ("hold repair", r"^hold\d+"),
    ("setup repair", r"^rebuffer\d+|^split\d+|^gate_clone"),
    ("design repair", r"^(wire|max_length|load_slew|fanout)\d+"),
)

# Names that ORIGINS leaves under synthesis, tried ahead of it by the power table: the port buffers of the scan
# and ECO stages (scan_en_port1 among them), the gate feeds and gated branches of the tree stage, the macro clock
# buffers of the ECO and the capacitance repair.
STAGES = (
    ("port buffer", r"^scan_(in|out)_buf_\d+$|_port\d*$"),
    ("clock trim", r"^clk_(core|ctrl)_\w*_trim\d*$"),
    ("gated branch", r"^clk_(core|ctrl)_gate\d"),
    ("clock trunk and tap", r"^clk_(core|ctrl)_feed\d|_macro_clock$"),
    ("design repair", r"^max_cap\d+"),
)


def first(table, text, default):
    return next((label for label, pattern in table if re.search(pattern, text)), default)


def kind(master):
    return first(KINDS, master, "logic")


def origin(name):
    return first(ORIGINS, name, "synthesis or unnamed")
