# ----------------------------------------------------------------------
# frevo_tnr_floorplan.py
# Macro rows and pin edges of frevo_tnr
# ----------------------------------------------------------------------

import re
import sys

BANK_MASTER      = "fakeram_256x128"
VECTOR_MASTER    = "fakeram7_256x32"
BANK_COUNT       = 8
VECTOR_COUNT     = 2
CHANNEL          = 18.36   # between the two banks of a pair

# Macro edges that the pins follow
edges = {}


def natural(inst):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", inst.getName())]


# ----------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------

def place_macros(floorplan):
    um = floorplan.um
    macros = floorplan.macros
    banks = sorted((m for m in macros if m.getMaster().getName() == BANK_MASTER), key=natural)
    vectors = sorted((m for m in macros if m.getMaster().getName() == VECTOR_MASTER), key=natural)
    if len(banks) != BANK_COUNT or len(vectors) != VECTOR_COUNT or len(macros) != BANK_COUNT + VECTOR_COUNT:
        sys.exit(f"floorplan: expected {BANK_COUNT} banks and {VECTOR_COUNT} vector macros, found {len(banks)}, {len(vectors)} of {len(macros)}")

    # Banks along the north edge in four facing pairs, address pins south
    bank_width = um(banks[0].getMaster().getWidth())
    bank_height = um(banks[0].getMaster().getHeight())
    pair_width = 2 * bank_width + CHANNEL
    row_width = len(banks) // 2 * pair_width
    if row_width > floorplan.core_width:
        sys.exit(f"floorplan: bank row {row_width:.1f} um is wider than the core {floorplan.core_width:.1f} um")
    for index, bank in enumerate(banks):
        pair = index // 2
        x = floorplan.core_x0 + pair * pair_width
        orient = "R180"
        if index % 2:
            x += bank_width + CHANNEL
            orient = "MX"
        floorplan.place_macro(bank, x, floorplan.core_y1 - bank_height, orient, from_top=True)
    edges["bank_bottom"] = min(um(bank.getBBox().yMin()) for bank in banks)
    edges["bank_right"] = floorplan.core_x0 + row_width

    # Vector macros back to back on the south edge, pins outwards, address north
    vector_width = um(vectors[0].getMaster().getWidth())
    vector_x = floorplan.snap(floorplan.core_x0 + floorplan.core_width / 2 - vector_width, 0.054)
    for index, vector in enumerate(vectors):
        floorplan.place_macro(vector, vector_x + index * vector_width, floorplan.core_y0, "MY" if index else "R0")
    edges["vector_left"] = vector_x
    edges["vector_right"] = vector_x + 2 * vector_width


# ----------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------

def place_pins(floorplan):
    group = floorplan.group
    spread = floorplan.spread
    halo = floorplan.halo
    core_x0 = floorplan.core_x0
    core_y0 = floorplan.core_y0
    core_x1 = floorplan.core_x1
    core_y1 = floorplan.core_y1
    vector_right = edges["vector_right"]

    # Block and side-info west, below the bank row. Side-info feeds the
    # scheduler and predictors in the middle of the die, so it takes the
    # north end.
    spread("west", edges["bank_bottom"] - halo, core_y0 + halo,
           [group("side_valid", "side_ready", "side_data"), group("blk_valid", "blk_ready", "blk_data")])

    # Output stream east
    spread("east", core_y1 - halo, core_y0 + halo, [group("out_valid", "out_ready", "out_data")])

    # Reference fill over the bank row, AHB-Lite in the north-east corner
    spread("north", core_x0 + halo, edges["bank_right"] - halo,
           [group("ref_data")[:128], group("ref_valid", "ref_credit"), group("ref_data")[128:]])
    spread("north", edges["bank_right"] + halo, core_x1 - halo,
           [group("hclk", "hresetn"),
            group("hsel", "htrans", "hwrite", "hsize", "hburst", "hprot", "hready", "haddr", "hwdata"),
            group("hreadyout", "hresp", "hrdata")])

    # Clock and reset beside the vector macros, scan on either side
    spread("south", core_x0 + halo, edges["vector_left"] - halo, [group("scan_en", "scan_mode"), group("scan_in")])
    spread("south", vector_right + halo, vector_right + halo + 4.0, [group("clk", "rst_n")])
    spread("south", vector_right + halo + 6.0, core_x1 - halo, [group("scan_out")])
