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


def stop(message):
    sys.exit(f"tech_setup: {message}")


def kit_file(kit, *parts):
    path = os.path.join(kit, *parts)
    if not os.path.exists(path):
        stop(f"the kit at {kit} has no {os.path.join(*parts)}")
    return path


def read(path):
    with open(path) as handle:
        return handle.read()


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
    absent = [layer for layer in DROPPED_LAYERS if f"LAYER {layer}" not in dropped]
    if absent:
        stop(f"the technology LEF has no layer {', '.join(absent)}, so it is not the nine-metal stack that this script trims")
    absent = [layer for layer in KEPT_METALS if not re.search(rf"^LAYER\s+{layer}\s*$", text, re.MULTILINE)]
    if absent:
        stop(f"the technology LEF has no layer {', '.join(absent)}")
    for layer in DROPPED_LAYERS:
        if re.search(rf"^\s*LAYER\s+{layer}\s*;", text, re.MULTILINE) or re.search(rf"^LAYER\s+{layer}\b", text, re.MULTILINE):
            stop(f"{layer} is still named in the trimmed technology LEF")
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
            stop(f"expected one {group} {vt}VT {corner} Liberty file in {lib_dir}, found {found}")
        names.append(os.path.join(lib_dir, found[0]))
    return names


def unpack_liberty(source, out_dir):
    """Liberty files are unpacked so that every tool reads them alike."""
    target = os.path.join(out_dir, os.path.basename(source).removesuffix(".gz"))
    opener = gzip.open if source.endswith(".gz") else open
    with opener(source, "rb") as reader, open(target, "wb") as writer:
        shutil.copyfileobj(reader, writer)
    return target


def liberty_without_power(text, name):
    """The macro's own power groups are left out, and its leakage set to zero."""
    out = []
    index = 0
    removed = 0
    for match in re.finditer(r"internal_power\s*\(\s*\)\s*\{", text):
        if match.start() < index:
            continue
        depth = 0
        end = match.end() - 1
        while end < len(text):
            depth += {"{": 1, "}": -1}.get(text[end], 0)
            end += 1
            if depth == 0:
                break
        if depth != 0:
            stop(f"unbalanced internal_power group in the Liberty of {name}")
        line_start = text.rfind("\n", 0, match.start()) + 1
        out.append(text[index:line_start])
        index = end + 1 if text[end:end + 1] == "\n" else end
        removed += 1
    out.append(text[index:])
    text, leakage = re.subn(r"(\bcell_leakage_power\s*:\s*)[0-9.eE+-]+", r"\g<1>0", "".join(out))
    if removed == 0 or leakage != 1:
        stop(f"the Liberty of {name} has {removed} internal_power groups and {leakage} cell leakage values")
    return text


def klayout_tech(lyt_text, lef_files, layer_map):
    match = re.search(r"<lefdef>.*?<layer-map>layer_map\((.*?)\)</layer-map>", lyt_text, flags=re.DOTALL)
    if not match:
        stop("the KLayout technology has no LEF/DEF layer map")
    kit_map = [entry.strip("'") for entry in match.group(1).split(";")]
    for entry in layer_map:
        if entry not in kit_map:
            stop(f"the KLayout layer map has no '{entry}', so the GDS numbers here do not match the kit")
    for number in DROPPED_GDS_NUMBERS:
        if not any(entry.endswith(f": {number}/0") for entry in kit_map):
            stop(f"the KLayout layer map has no layer {number}/0 to leave out")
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
    text, connections = re.subn(r"  <connection>(M7,V7,M8|M8,V8,M9|M9,V9,Pad)</connection>\n", "", text)
    text, symbols = re.subn(r"  <symbols>(V7|M8|V8|M9|V9)='\d+/0'</symbols>\n", "", text)
    if connections != 3 or symbols != 5:
        stop(f"the KLayout technology joins {connections} of 3 layer pairs above M7 and names {symbols} of 5 layers there")
    for word in ("M8", "M9", "V7", "V8", "V9"):
        if re.search(rf"\b{word}\b", text):
            stop(f"{word} is still named in the KLayout technology")
    return text


def klayout_properties(lyp_text):
    kept = []
    dropped = set()
    for block in re.split(r"(?=^ <properties>)", lyp_text, flags=re.MULTILINE):
        match = re.search(r"<source>(\d+)/\d+@\d+</source>", block)
        if block.startswith(" <properties>") and match and int(match.group(1)) in DROPPED_GDS_NUMBERS:
            dropped.add(int(match.group(1)))
            continue
        kept.append(block)
    for number in DROPPED_GDS_NUMBERS:
        if number not in dropped:
            stop(f"the KLayout layer properties have no layer {number} to leave out")
    return "".join(kept)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--kit", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7"))
    parser.add_argument("--out", default="build/kit")
    args = parser.parse_args()

    kit = os.path.abspath(args.kit)
    out = os.path.realpath(args.out)
    if not os.path.isdir(kit):
        stop(f"there is no kit at {kit}")

    # kit inputs, all found before anything is written
    cell_sources = [kit_file(kit, "lef", f"asap7sc7p5t_28_{vt}_1x_220121a.lef") for vt in VTS]
    macro_sources = [kit_file(kit, "lef", f"{macro}.lef") for macro in MACROS]
    tech_source = kit_file(kit, "lef", "asap7_tech_1x_201209.lef")
    tracks_source = kit_file(kit, "openRoad", "make_tracks.tcl")
    rc_source = kit_file(kit, "setRC.tcl")
    rcx_rules = kit_file(kit, "rcx_patterns.rules")
    lyt_source = kit_file(kit, "KLayout", "asap7.lyt")
    lyp_source = kit_file(kit, "KLayout", "asap7.lyp")
    lib_dir = kit_file(kit, "lib", "NLDM")
    liberty_sources = {corner: [source for vt in VTS for source in liberty_files(lib_dir, vt, tag)]
                       for corner, tag in CORNERS.items()}
    macro_lib_sources = [kit_file(kit, "lib", "NLDM", f"{macro}.lib") for macro in MACROS]
    cell_gds = [kit_file(kit, "gds", f"asap7sc7p5t_28_{vt}_220121a.gds") for vt in VTS]
    os.makedirs(out, exist_ok=True)

    # cell and macro LEFs
    cell_lefs = []
    site_block = None
    for source in cell_sources:
        text, site = cell_lef_without_site(read(source))
        site_block = site_block or site
        target = os.path.join(out, "lef", os.path.basename(source))
        write(target, text)
        cell_lefs.append(target)
    if site_block is None:
        stop("no SITE found in the cell LEFs")

    macro_lefs = []
    for macro, source in zip(MACROS, macro_sources):
        text = read(source)
        if names_dropped_layer(text):
            stop(f"{macro} has shapes above M7")
        target = os.path.join(out, "lef", f"{macro}.lef")
        write(target, text)
        macro_lefs.append(target)

    # technology LEF, M1 to M7
    tech_text, dropped = trim_tech_lef(read(tech_source), site_block)
    tech_lef = os.path.join(out, "lef", "asap7_tech_m7.lef")
    write(tech_lef, tech_text)

    # routing tracks
    tracks = []
    tracks_dropped = set()
    for line in read(tracks_source).splitlines(keepends=True):
        match = re.match(r"^make_tracks\s+(\S+)", line)
        if match and match.group(1) in ("M8", "M9", "Pad"):
            tracks_dropped.add(match.group(1))
            continue
        tracks.append(line)
    if not {"M8", "M9"} <= tracks_dropped:
        stop(f"{tracks_source} has no tracks on M8 and M9 to leave out")
    for layer in KEPT_METALS:
        if not any(re.match(rf"^make_tracks\s+{layer}\s", line) for line in tracks):
            stop(f"{tracks_source} has no tracks on {layer}")
    write(os.path.join(out, "make_tracks.tcl"), "".join(tracks))

    # rc estimates and extraction rules
    rc = [line for line in read(rc_source).splitlines(keepends=True)
          if not re.search(r"-(layer|via)\s+(M8|M9|V7|V8)\b", line) and not line.startswith("#")]
    for layer in KEPT_METALS:
        if not any(re.search(rf"-layer\s+{layer}\s", line) for line in rc):
            stop(f"{rc_source} gives no resistance and capacitance for {layer}")
    rc_text = "".join(rc).rstrip() + "\n\n"
    rc_text += "# clock nets are estimated on M5, since the kit's average clock value is for a longer, thinner wire\n"
    rc_text += "set_wire_rc -clock -layer M5\n\n"
    rc_text += f"set rcx_rules {rcx_rules}\n"
    write(os.path.join(out, "set_rc.tcl"), rc_text)

    # gds layer map, M1 to M7
    layer_map = ["BOUNDARY : 100/0", "DIEAREA : 235/0", "GATE : 7/0", "COMP : 101/0", "V0.LABEL : 29/0"]
    for metal in KEPT_METALS:
        number = GDS_NUMBERS[metal]
        layer_map += [f"{metal} : {number}/0", f"{metal}.LABEL : {number}/2", f"{metal}.PIN : {number}/251"]
    for via in ("V0", "V1", "V2", "V3", "V4", "V5", "V6"):
        layer_map.append(f"{via} : {GDS_NUMBERS[via]}/0")
    write(os.path.join(out, "klayout", "asap7_m7.map"), "\n".join(layer_map) + "\n")

    lyt = klayout_tech(read(lyt_source), [tech_lef] + cell_lefs + macro_lefs, layer_map)
    write(os.path.join(out, "klayout", "asap7_m7.lyt"), lyt)
    write(os.path.join(out, "klayout", "asap7_m7.lyp"), klayout_properties(read(lyp_source)))

    # liberty by corner
    lib_out = os.path.join(out, "lib")
    os.makedirs(lib_out, exist_ok=True)
    libs = {corner: [unpack_liberty(source, lib_out) for source in sources]
            for corner, sources in liberty_sources.items()}
    macro_libs = []
    # The fakeram views' power is a placeholder of their generator. The
    # specification fixes each macro's draw for power and IR analysis (2.5 mW a
    # data macro, 1.0 mW a tag macro), which sign-off adds as power.macro_mw, so
    # the copies carry none of their own and the macro power is not counted twice.
    for macro, source in zip(MACROS, macro_lib_sources):
        target = os.path.join(lib_out, f"{macro}.lib")
        write(target, liberty_without_power(read(source), macro))
        macro_libs.append(target)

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
        "KIT_RCX_RULES": [rcx_rules],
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
