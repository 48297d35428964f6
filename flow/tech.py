#!/usr/bin/env python3
# ----------------------------------------------------------------------
# tech.py
# ASAP7 technology set-up from the installed platform
# ----------------------------------------------------------------------
"""usage: tech.py TECH_DIR

Reads the platform under $FLOW_HOME/platforms/asap7 and writes to TECH_DIR
the Liberty of the SS, TT and FF corners (unzipped), the LEFs, lefs.txt,
platform.tcl and platform.mk. The cell lists of flow/cells.py must already
stand in TECH_DIR.

No written file names TECH_DIR itself: platform.tcl finds its folder from
the path it is sourced by, platform.mk from the path it is included by, and
lefs.txt lists paths relative to its folder. A moved or copied build folder
therefore keeps a valid set-up, and the content stamps of the stages that
read it do not change.
"""

import gzip
import os
import pathlib
import re
import shutil
import sys

# ----------------------------------------------------------------------
# Kit facts
# ----------------------------------------------------------------------

FLAVOURS = {"RVT": "R", "LVT": "L", "SLVT": "SL"}
CORNERS = {"ss": "WC", "tt": "TC", "ff": "BC"}
SIGNAL_LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]
GRID_LAYERS = ["M8", "M9"]
MIN_SIGNAL_LAYER = "M2"
MIN_CLOCK_LAYER = "M4"

# SRAM masters of the block, from its settings
MACROS = os.environ.get("MACROS", "").split()


def platform_dir():
    flow_home = os.environ.get("FLOW_HOME")
    if not flow_home:
        sys.exit("tech: FLOW_HOME is not set")
    path = pathlib.Path(flow_home) / "platforms" / "asap7"
    if not (path / "config.mk").is_file():
        sys.exit(f"tech: no ASAP7 platform at {path}")
    return path


def config_text(platform):
    return (platform / "config.mk").read_text().replace("\\\n", " ")


def config_value(text, name):
    found = re.search(rf"^export\s+{name}\s*\??=\s*(.*)$", text, re.M)
    if not found:
        sys.exit(f"tech: config.mk sets no {name}")
    return found.group(1).split("#")[0].strip()


def liberty_files(platform, corner, flavour):
    """The platform's Liberty of one corner and flavour (RVT, LVT, SLVT or SRAM)."""
    text = config_text(platform)
    templates = config_value(text, f"{CORNERS[corner]}_NLDM_LIB_FILES_T").split()
    files = []
    for template in templates:
        name = pathlib.PurePosixPath(template).name.replace("PLACEHOLDERVT", flavour)
        path = platform / "lib" / "NLDM" / name
        if not path.is_file():
            sys.exit(f"tech: missing Liberty {path}")
        files.append(path)
    return files


def fake_multibit_files(platform):
    return sorted((platform / "lib" / "NLDM").glob("*_SS_nldm_FAKE.lib"))


def macro_liberty(platform, macro):
    path = platform / "lib" / "NLDM" / f"{macro}.lib"
    if not path.is_file():
        sys.exit(f"tech: missing Liberty {path}")
    return path


def tech_lef(platform):
    name = pathlib.PurePosixPath(config_value(config_text(platform), "TECH_LEF")).name
    return platform / "lef" / name


def cell_lef(platform, flavour):
    template = pathlib.PurePosixPath(config_value(config_text(platform), "SC_LEF")).name
    return platform / "lef" / template.replace("$(PRIMARY_VT_TAG)", FLAVOURS.get(flavour, flavour))


def cell_gds(platform, flavour):
    template = pathlib.PurePosixPath(config_value(config_text(platform), "GDS_FILES")).name
    return platform / "gds" / template.replace("$(PRIMARY_VT_TAG)", FLAVOURS[flavour])


def read_text(path):
    if path.suffix == ".gz":
        with gzip.open(path, "rt") as stream:
            return stream.read()
    return path.read_text()


# ----------------------------------------------------------------------
# Liberty facts
# ----------------------------------------------------------------------

def liberty_conditions(path):
    """Voltage and temperature of the default operating conditions of a Liberty file."""
    text = path.read_text()
    found = re.search(r"^\s*default_operating_conditions\s*:\s*\"?([\w.]+)\"?\s*;", text, re.M)
    if not found:
        sys.exit(f"tech: {path} names no default_operating_conditions")
    name = found.group(1)
    group = re.search(r"^\s*operating_conditions\s*\(\s*\"?" + re.escape(name) + r"\"?\s*\)\s*\{([^}]*)\}", text, re.M)
    if not group:
        sys.exit(f"tech: {path} has no operating_conditions ({name})")
    values = {}
    for key in ("voltage", "temperature"):
        value = re.search(rf"^\s*{key}\s*:\s*([-\d.eE+]+)\s*;", group.group(1), re.M)
        if not value:
            sys.exit(f"tech: operating_conditions ({name}) of {path} gives no {key}")
        values[key] = float(value.group(1))
    return values["voltage"], values["temperature"]


def corner_conditions(paths, corner):
    """The one voltage and temperature that every cell Liberty of a corner gives."""
    found = {liberty_conditions(path) for path in paths}
    if len(found) != 1:
        sys.exit(f"tech: the {corner} Liberty files disagree on their conditions: {sorted(found)}")
    voltage, temperature = found.pop()
    return f"{voltage:.2f}", f"{temperature:g}"


# ----------------------------------------------------------------------
# LEF facts
# ----------------------------------------------------------------------

def routing_layers(path):
    layers = {}
    name = None
    for line in path.read_text().splitlines():
        words = line.split()
        if len(words) >= 2 and words[0] == "LAYER" and line.startswith("LAYER"):
            name = words[1]
        elif words[:2] == ["TYPE", "ROUTING"] and name:
            layers.setdefault(name, "")
        elif words[:1] == ["DIRECTION"] and name in layers:
            layers[name] = words[1].lower()
    return layers


def core_site(path):
    found = re.search(r"^SITE\s+(\S+)\s*\n\s*CLASS\s+CORE", path.read_text(), re.M)
    if not found:
        sys.exit(f"tech: no core site in {path}")
    return found.group(1)


# ----------------------------------------------------------------------
# Writers
# ----------------------------------------------------------------------

def in_tech(path, out, variable):
    """A path under TECH_DIR written against the folder's variable."""
    return f"{variable}/{path.relative_to(out).as_posix()}"


def tcl_list(items):
    return "[list \\\n" + "".join(f"    {item} \\\n" for item in items) + "]"


def read_list(path):
    if not path.is_file():
        sys.exit(f"tech: missing {path}; run flow/cells.py first")
    return path.read_text().split()


def main():
    if len(sys.argv) != 2:
        sys.exit(__doc__)
    platform = platform_dir()
    out = pathlib.Path(sys.argv[1])
    text = config_text(platform)

    # Cell lists
    dont_use = read_list(out / "dont_use.txt")
    dont_use_synth = read_list(out / "dont_use_synth.txt")
    async_flops = read_list(out / "async_flops.txt")
    twins = read_list(out / "scan_twins.txt")

    # Liberty, unzipped
    libs = {}
    for corner in CORNERS:
        folder = out / "lib" / corner
        folder.mkdir(parents=True, exist_ok=True)
        libs[corner] = []
        for flavour in FLAVOURS:
            for source in liberty_files(platform, corner, flavour):
                target = folder / source.name.removesuffix(".gz")
                target.write_text(read_text(source))
                libs[corner].append(target)

    # Macro Liberty is typical only and serves every corner
    macro_libs = []
    for macro in MACROS:
        target = out / "lib" / f"{macro}.lib"
        shutil.copyfile(macro_liberty(platform, macro), target)
        macro_libs.append(target)

    # LEFs, technology first
    folder = out / "lef"
    folder.mkdir(parents=True, exist_ok=True)
    tech = folder / tech_lef(platform).name
    shutil.copyfile(tech_lef(platform), tech)
    cell_lefs = []
    for flavour in FLAVOURS:
        target = folder / cell_lef(platform, flavour).name
        shutil.copyfile(cell_lef(platform, flavour), target)
        cell_lefs.append(target)
    macro_lefs = []
    for macro in MACROS:
        target = folder / f"{macro}.lef"
        shutil.copyfile(platform / "lef" / f"{macro}.lef", target)
        macro_lefs.append(target)
    lefs = [tech] + cell_lefs + macro_lefs
    (out / "lefs.txt").write_text("".join(f"{path.relative_to(out).as_posix()}\n" for path in lefs))

    # Layers and site
    layers = routing_layers(tech)
    for layer in SIGNAL_LAYERS + GRID_LAYERS:
        if layer not in layers:
            sys.exit(f"tech: {tech.name} has no routing layer {layer}")
    site = core_site(cell_lefs[0])

    # Synthesis maps to LVT first, then RVT
    synth_libs = [path for flavour in ("LVT", "RVT") for path in libs["ss"] if f"_{flavour}_" in path.name]

    # Corner conditions, from the cells' Liberty: the platform's config.mk
    # gives TT and FF each other's temperature. The macro views are
    # typical only and are left out.
    conditions = {corner: corner_conditions(libs[corner], corner) for corner in CORNERS}

    # Physical cells, placed by name
    fill_cells = []
    for flavour in FLAVOURS:
        tag = FLAVOURS[flavour]
        for base in config_value(text, "FILL_CELLS_T").split():
            fill_cells.append(base + tag)
    tap_cell = "TAPCELL_ASAP7_75t_L"
    tie_high = "TIEHIx1_ASAP7_75t_L H"
    tie_low = "TIELOx1_ASAP7_75t_L L"
    buffer = "BUFx2_ASAP7_75t_L A Y"
    gds = [cell_gds(platform, flavour) for flavour in FLAVOURS]

    # platform.tcl
    def tcl_path(path):
        return in_tech(path, out, "$tech_dir")

    directions = " ".join(f"{layer} {layers[layer]}" for layer in SIGNAL_LAYERS + GRID_LAYERS)
    lines = [
        "# " + "-" * 70,
        "# platform.tcl",
        "# ASAP7 set-up written by flow/tech.py",
        "# " + "-" * 70,
        "",
        "# Platform",
        f"set platform_dir       {platform}",
        "set tech_dir           [file dirname [info script]]",
        f"set site               {site}",
        "",
        "# LEFs",
        f"set tech_lef           {tcl_path(tech)}",
        f"set cell_lefs          {tcl_list(map(tcl_path, cell_lefs))}",
        f"set macro_lefs         {tcl_list(map(tcl_path, macro_lefs))}",
        "set lefs               [concat [list $tech_lef] $cell_lefs $macro_lefs]",
        "",
        "# Liberty by corner, macros typical only",
        f"set macros             {{{' '.join(MACROS)}}}",
        f"set macro_libs         {tcl_list(map(tcl_path, macro_libs))}",
    ]
    for corner in CORNERS:
        lines.append(f"set libs_{corner}            [concat {tcl_list(map(tcl_path, libs[corner]))} $macro_libs]")
    lines += [
        "",
        "# Corner conditions (volts, degrees C)",
    ]
    for corner, (voltage, temperature) in conditions.items():
        lines.append(f"set conditions_{corner}      {{{voltage} {temperature}}}")
    lines += [
        "",
        "# Threshold flavours, LVT first for synthesis",
        "set flavours           {R L SL}",
        f"set synth_libs         {tcl_list(map(tcl_path, synth_libs))}",
        "set slvt_share_limit   0.25",
        "",
        "# Routing layers",
        f"set signal_layers      {{{' '.join(SIGNAL_LAYERS)}}}",
        f"set grid_layers        {{{' '.join(GRID_LAYERS)}}}",
        f"set min_signal_layer   {MIN_SIGNAL_LAYER}",
        f"set max_signal_layer   {SIGNAL_LAYERS[-1]}",
        f"set min_clock_layer    {MIN_CLOCK_LAYER}",
        f"set layer_direction    [dict create {directions}]",
        "",
        "# Cell lists from flow/cells.py",
        f"set dont_use           {tcl_list(dont_use)}",
        f"set dont_use_synth     {tcl_list(dont_use_synth)}",
        f"set async_flops        {tcl_list(async_flops)}",
        f"set scan_twins         [dict create {' '.join(twins)}]",
        "",
        "# Cells placed by name",
        f"set tie_high           {{{tie_high}}}",
        f"set tie_low            {{{tie_low}}}",
        f"set buffer_cell        {{{buffer}}}",
        f"set tap_cell           {tap_cell}",
        f"set fill_cells         {tcl_list(fill_cells)}",
        "",
        "# Platform views used in place",
        f"set gds_files          {tcl_list(gds)}",
        f"set rcx_rules          {platform / 'rcx_patterns.rules'}",
        f"set make_tracks        {platform / 'openRoad' / 'make_tracks.tcl'}",
        f"set klayout_tech       {platform / 'KLayout' / 'asap7.lyt'}",
        f"set klayout_drc        {platform / 'drc' / 'asap7.lydrc'}",
        "",
    ]
    (out / "platform.tcl").write_text("\n".join(lines))

    # platform.mk
    def make_list(items):
        return " \\\n    ".join(str(item) for item in items)

    def make_path(path):
        return in_tech(path, out, "$(PLATFORM_TECH_DIR)")

    lines = [
        "# " + "-" * 70,
        "# platform.mk",
        "# ASAP7 set-up written by flow/tech.py",
        "# " + "-" * 70,
        "",
        "PLATFORM_TECH_DIR := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))",
        f"PLATFORM_DIR      := {platform}",
        f"SITE              := {site}",
        f"TECH_LEF          := {make_path(tech)}",
        f"CELL_LEFS         := {make_list(map(make_path, cell_lefs))}",
        f"MACRO_LEFS        := {make_list(map(make_path, macro_lefs))}",
        f"MACRO_LIBS        := {make_list(map(make_path, macro_libs))}",
    ]
    for corner in CORNERS:
        lines.append(f"LIBS_{corner.upper()}           := {make_list(map(make_path, libs[corner]))} \\\n    $(MACRO_LIBS)")
    lines += [
        f"SIGNAL_LAYERS     := {' '.join(SIGNAL_LAYERS)}",
        f"GRID_LAYERS       := {' '.join(GRID_LAYERS)}",
        f"MIN_SIGNAL_LAYER  := {MIN_SIGNAL_LAYER}",
        f"MAX_SIGNAL_LAYER  := {SIGNAL_LAYERS[-1]}",
    ]
    for corner, (voltage, temperature) in conditions.items():
        lines.append(f"CONDITIONS_{corner.upper()}     := {voltage} {temperature}")
    lines += [
        f"DONT_USE          := {make_list(dont_use)}",
        "",
    ]
    (out / "platform.mk").write_text("\n".join(lines))
    print(f"tech: {len(lefs)} LEFs, {sum(len(v) for v in libs.values())} Liberty files, "
          f"{len(dont_use)} cells kept out of the flow, {len(dont_use_synth)} out of synthesis")


if __name__ == "__main__":
    main()
