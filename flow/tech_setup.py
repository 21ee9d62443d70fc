#!/usr/bin/env python3
"""Write the ASAP7 kit, cut to a seven-layer metal stack, for the flow."""

import argparse
import gzip
import os
import re
import shutil
import sys

DROPPED_LAYERS = ("V7", "M8", "V8", "M9", "V9", "Pad")
KEPT_METALS = ("M1", "M2", "M3", "M4", "M5", "M6", "M7")
VTS = ("L", "SL")
MACROS = ("fakeram_256x128", "fakeram7_256x34")
LIBERTY_GROUPS = ("AO", "INVBUF", "OA", "SIMPLE", "SEQ")
CORNERS = {"slow": "SS", "typical": "TT", "fast": "FF"}

# gds layer numbers from the kit's layer table
GDS_NUMBERS = {
    "M1": 19, "M2": 20, "M3": 30, "M4": 40, "M5": 50, "M6": 60, "M7": 70,
    "V0": 18, "V1": 21, "V2": 25, "V3": 35, "V4": 45, "V5": 55, "V6": 65,
}
DROPPED_GDS_NUMBERS = (75, 80, 85, 90, 95)


def split_blocks(text):
    """Yield (kind, name, text) for every top-level statement of a LEF file."""
    lines = text.splitlines(keepends=True)
    index = 0
    while index < len(lines):
        line = lines[index]
        match = re.match(r"^(LAYER|VIA|VIARULE|SITE|MACRO)\s+(\S+)", line)
        if not match:
            yield None, None, line
            index += 1
            continue
        kind, name = match.groups()
        end = index + 1
        while end < len(lines) and not re.match(rf"^\s*END\s+{re.escape(name)}\s*$", lines[end]):
            end += 1
        yield kind, name, "".join(lines[index:end + 1])
        index = end + 1


def names_dropped_layer(block):
    layers = re.findall(r"^\s*LAYER\s+(\S+)\s*;", block, re.MULTILINE)
    return any(layer in DROPPED_LAYERS for layer in layers)


def trim_tech_lef(tech_text, site_block):
    kept = []
    dropped = []
    for kind, name, block in split_blocks(tech_text):
        if kind == "LAYER" and name in DROPPED_LAYERS:
            dropped.append(f"LAYER {name}")
            continue
        if kind in ("VIA", "VIARULE") and names_dropped_layer(block):
            dropped.append(f"{kind} {name}")
            continue
        if kind is None and block.startswith("END LIBRARY"):
            # the kit keeps its site in the cell LEFs; one copy goes here
            kept.append(site_block + "\n")
        kept.append(block)
    text = "".join(kept)
    for layer in DROPPED_LAYERS:
        if re.search(rf"^\s*LAYER\s+{layer}\s*;", text, re.MULTILINE) or re.search(rf"^LAYER\s+{layer}\b", text, re.MULTILINE):
            sys.exit(f"tech_setup: {layer} is still named in the trimmed technology LEF")
    return text, dropped


def cell_lef_without_site(text):
    out = []
    site = None
    for kind, name, block in split_blocks(text):
        if kind == "SITE":
            site = block
            continue
        out.append(block)
    return "".join(out), site


def write(path, text):
    os.makedirs(os.path.dirname(path), exist_ok=True)
    with open(path, "w") as handle:
        handle.write(text)


def liberty_files(lib_dir, vt, corner):
    names = []
    for group in LIBERTY_GROUPS:
        pattern = re.compile(rf"^asap7sc7p5t_{group}_{vt}VT_{corner}_nldm_\d+\.lib(\.gz)?$")
        found = sorted(name for name in os.listdir(lib_dir) if pattern.match(name))
        if len(found) != 1:
            sys.exit(f"tech_setup: expected one {group} {vt}VT {corner} Liberty file, found {found}")
        names.append(os.path.join(lib_dir, found[0]))
    return names


def unpack_liberty(source, out_dir):
    """Liberty files are unpacked so that every tool reads them alike."""
    target = os.path.join(out_dir, os.path.basename(source).removesuffix(".gz"))
    opener = gzip.open if source.endswith(".gz") else open
    with opener(source, "rb") as reader, open(target, "wb") as writer:
        shutil.copyfileobj(reader, writer)
    return target


def klayout_tech(lyt_text, lef_files, layer_map):
    text = re.sub(r"<base-path>.*?</base-path>", "<base-path></base-path>", lyt_text)
    text = re.sub(r"<original-base-path>.*?</original-base-path>\n?", "", text)
    text = text.replace("<name>ASAP 7</name>", "<name>asap7_m7</name>")
    text = text.replace("<layer-properties_file>asap7.lyp</layer-properties_file>",
                        "<layer-properties_file>asap7_m7.lyp</layer-properties_file>")
    entries = ";".join(f"'{entry}'" for entry in layer_map)
    text = re.sub(r"(<lefdef>.*?<layer-map>)layer_map\(.*?\)(</layer-map>)",
                  lambda m: f"{m.group(1)}layer_map({entries}){m.group(2)}", text, flags=re.DOTALL)
    lef_lines = "".join(f"   <lef-files>{path}</lef-files>\n" for path in lef_files)
    text = re.sub(r"   <lef-files>.*?</lef-files>\n", lambda m: lef_lines, text)
    text = re.sub(r"  <connection>(M7,V7,M8|M8,V8,M9|M9,V9,Pad)</connection>\n", "", text)
    text = re.sub(r"  <symbols>(V7|M8|V8|M9|V9)='\d+/0'</symbols>\n", "", text)
    for word in ("M8", "M9", "V7", "V8", "V9"):
        if re.search(rf"\b{word}\b", text):
            sys.exit(f"tech_setup: {word} is still named in the KLayout technology")
    return text


def klayout_properties(lyp_text):
    kept = []
    for block in re.split(r"(?=^ <properties>)", lyp_text, flags=re.MULTILINE):
        match = re.search(r"<source>(\d+)/\d+@\d+</source>", block)
        if block.startswith(" <properties>") and match and int(match.group(1)) in DROPPED_GDS_NUMBERS:
            continue
        kept.append(block)
    return "".join(kept)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--kit", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7"))
    parser.add_argument("--out", default="build/kit")
    args = parser.parse_args()

    kit = os.path.abspath(args.kit)
    out = os.path.realpath(args.out)
    lef_dir = os.path.join(kit, "lef")
    lib_dir = os.path.join(kit, "lib", "NLDM")
    os.makedirs(out, exist_ok=True)

    # cell and macro LEFs
    cell_lefs = []
    site_block = None
    for vt in VTS:
        name = f"asap7sc7p5t_28_{vt}_1x_220121a.lef"
        with open(os.path.join(lef_dir, name)) as handle:
            text, site = cell_lef_without_site(handle.read())
        site_block = site_block or site
        target = os.path.join(out, "lef", name)
        write(target, text)
        cell_lefs.append(target)
    if site_block is None:
        sys.exit("tech_setup: no SITE found in the cell LEFs")

    macro_lefs = []
    for macro in MACROS:
        with open(os.path.join(lef_dir, f"{macro}.lef")) as handle:
            text = handle.read()
        if names_dropped_layer(text):
            sys.exit(f"tech_setup: {macro} has shapes above M7")
        target = os.path.join(out, "lef", f"{macro}.lef")
        write(target, text)
        macro_lefs.append(target)

    # technology LEF, M1 to M7
    with open(os.path.join(lef_dir, "asap7_tech_1x_201209.lef")) as handle:
        tech_text, dropped = trim_tech_lef(handle.read(), site_block)
    tech_lef = os.path.join(out, "lef", "asap7_tech_m7.lef")
    write(tech_lef, tech_text)

    # routing tracks
    with open(os.path.join(kit, "openRoad", "make_tracks.tcl")) as handle:
        tracks = [line for line in handle if not re.match(r"^make_tracks\s+(M8|M9|Pad)\b", line)]
    write(os.path.join(out, "make_tracks.tcl"), "".join(tracks))

    # rc estimates and extraction rules
    with open(os.path.join(kit, "setRC.tcl")) as handle:
        rc = [line for line in handle
              if not re.search(r"-(layer|via)\s+(M8|M9|V7|V8)\b", line) and not line.startswith("#")]
    rc_text = "".join(rc).rstrip() + "\n\n"
    rc_text += "# clock nets are estimated on M5, since the kit's average clock value is for a longer, thinner wire\n"
    rc_text += "set_wire_rc -clock -layer M5\n\n"
    rc_text += f"set rcx_rules {os.path.join(kit, 'rcx_patterns.rules')}\n"
    write(os.path.join(out, "set_rc.tcl"), rc_text)

    # gds layer map, M1 to M7
    layer_map = ["BOUNDARY : 100/0", "DIEAREA : 235/0", "GATE : 7/0", "COMP : 101/0", "V0.LABEL : 29/0"]
    for metal in KEPT_METALS:
        number = GDS_NUMBERS[metal]
        layer_map += [f"{metal} : {number}/0", f"{metal}.LABEL : {number}/2", f"{metal}.PIN : {number}/251"]
    for via in ("V0", "V1", "V2", "V3", "V4", "V5", "V6"):
        layer_map.append(f"{via} : {GDS_NUMBERS[via]}/0")
    write(os.path.join(out, "klayout", "asap7_m7.map"), "\n".join(layer_map) + "\n")

    with open(os.path.join(kit, "KLayout", "asap7.lyt")) as handle:
        lyt = klayout_tech(handle.read(), [tech_lef] + cell_lefs + macro_lefs, layer_map)
    write(os.path.join(out, "klayout", "asap7_m7.lyt"), lyt)
    with open(os.path.join(kit, "KLayout", "asap7.lyp")) as handle:
        write(os.path.join(out, "klayout", "asap7_m7.lyp"), klayout_properties(handle.read()))

    # liberty by corner
    lib_out = os.path.join(out, "lib")
    os.makedirs(lib_out, exist_ok=True)
    libs = {}
    for corner, tag in CORNERS.items():
        libs[corner] = []
        for vt in VTS:
            for source in liberty_files(lib_dir, vt, tag):
                libs[corner].append(unpack_liberty(source, lib_out))
    macro_libs = []
    for macro in MACROS:
        target = os.path.join(lib_out, f"{macro}.lib")
        shutil.copyfile(os.path.join(lib_dir, f"{macro}.lib"), target)
        macro_libs.append(target)

    cell_gds = [os.path.join(kit, "gds", f"asap7sc7p5t_28_{vt}_220121a.gds") for vt in VTS]

    # variables for make and for tcl
    settings = {
        "KIT_DIR": [out],
        "KIT_TECH_LEF": [tech_lef],
        "KIT_CELL_LEFS": cell_lefs,
        "KIT_MACRO_LEFS": macro_lefs,
        "KIT_SLOW_LIBS": libs["slow"],
        "KIT_TYPICAL_LIBS": libs["typical"],
        "KIT_FAST_LIBS": libs["fast"],
        "KIT_MACRO_LIBS": macro_libs,
        "KIT_CELL_GDS": cell_gds,
        "KIT_LYT": [os.path.join(out, "klayout", "asap7_m7.lyt")],
        "KIT_LYP": [os.path.join(out, "klayout", "asap7_m7.lyp")],
        "KIT_LAYER_MAP": [os.path.join(out, "klayout", "asap7_m7.map")],
        "KIT_SET_RC": [os.path.join(out, "set_rc.tcl")],
        "KIT_RCX_RULES": [os.path.join(kit, "rcx_patterns.rules")],
        "KIT_TRACKS": [os.path.join(out, "make_tracks.tcl")],
        "KIT_SITE": ["asap7sc7p5t"],
        "KIT_DROPPED_GDS_LAYERS": [str(number) for number in DROPPED_GDS_NUMBERS],
    }
    write(os.path.join(out, "kit.mk"),
          "".join(f"{key} := {' '.join(values)}\n" for key, values in settings.items()))
    write(os.path.join(out, "kit.tcl"),
          "".join(f"set {key.lower()} [list {' '.join(values)}]\n" for key, values in settings.items()))

    print(f"tech_setup: wrote {out}; left out {', '.join(dropped)}")


if __name__ == "__main__":
    main()
