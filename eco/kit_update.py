import argparse
import decimal
import gzip
import hashlib
import os
import re
import shutil
import struct
import sys

# KIT UPDATE
# Capacitance factors by routing layer name. Layers not named keep their capacitance.
CAP_SCALE = {
    "M1": decimal.Decimal("1.12"),
    "M2": decimal.Decimal("1.12"),
    "M3": decimal.Decimal("1.12"),
    "M4": decimal.Decimal("1.07"),
    "M5": decimal.Decimal("1.07"),
    "M6": decimal.Decimal("1.07"),
    "M7": decimal.Decimal("1.07"),
}

BANNED_LOGIC = ("XOR2xp5", "XNOR2xp5", "HAxp5", "FAx1")
VT_SUFFIXES = ("_ASAP7_75t_L", "_ASAP7_75t_R", "_ASAP7_75t_SL")
SLVT_SUFFIX = "_ASAP7_75t_SL"

# A flip-flop is a cell whose Liberty holds an ff or ff_bank group. Latches (latch group) and the integrated clock
# gates (clock_gating_integrated_cell, a latch and an AND in a statetable) are level-sensitive, so they stay.
FLOP_GROUP = re.compile(r"\n\s*(ff|ff_bank)\s*\(")

# The two-bit DFHV2X has a LEF and no Liberty in the kit. Its pins (CLK, D0, D1, QN0, QN1) make it a flip-flop, so
# it is banned by name.
LEF_ONLY_FLOPS = ("DFHV2Xx1", "DFHV2Xx2", "DFHV2Xx3", "DFHV2Xx4")

# set_wire_rc carries no layer. Signals route on M2 to M7 and clocks on M4 to M7, so each line gets the ratio of the
# summed layer capacitance over its layers.
WIRE_LAYERS = {
    "signal": ("M2", "M3", "M4", "M5", "M6", "M7"),
    "clock": ("M4", "M5", "M6", "M7"),
}

CELL_LEFS = ["lef/asap7sc7p5t_28_%s_1x_220121a.lef" % vt for vt in ("L", "R", "SL")]
CELL_GDS = ["gds/asap7sc7p5t_28_%s_220121a.gds" % vt for vt in ("L", "R", "SL")]
MULTIBIT_LEFS = ["lef/asap7sc7p5t_%s.lef" % name for name in ("DFFHQNH2V2X", "DFFHQNV2X", "DFFHQNV4X", "DFHV2X")]
TECH_LEF = "lef/asap7_tech_1x_201209.lef"
RULES = "rcx_patterns.rules"
SET_RC = "setRC.tcl"
LIBERTY_NAME = re.compile(r"lib/NLDM/asap7sc7p5t_(AO|INVBUF|OA|SIMPLE|SEQ|DFFHQNH2V2X|DFFHQNV2X|DFFHQNV4X)_"
                          r"(LVT|RVT|SLVT|SRAM)_(FF|SS|TT)_nldm_\w+\.lib(\.gz)?$")


class KitError(Exception):
    pass


def digest(data):
    return hashlib.sha256(data).hexdigest()


def read_bytes(path):
    with open(path, "rb") as stream:
        return stream.read()


# LIBERTY
BLANK_LINES = re.compile(r"([ \t]*\n)*")


def read_liberty(path):
    data = read_bytes(path)
    if path.endswith(".gz"):
        data = gzip.decompress(data)
    return data.decode("latin-1")


def write_liberty(text, compressed):
    data = text.encode("latin-1")
    if compressed:
        # No name and a zero date in the header, so the same text gives the same bytes.
        data = gzip.compress(data, compresslevel=9, mtime=0)
    return data


LIBERTY_TOKEN = re.compile(r'/\*.*?\*/|"(?:[^"\\]|\\.)*"|[{}]|\bcell\s*\(\s*"?([^\s")]+)"?\s*\)', re.S)
CELL_LINE = re.compile(r'^[ \t]*cell\s*\(\s*"?([^\s")]+)', re.M)


def liberty_cells(text):
    """Top-level cell groups as (name, first character, character after the closing line and blank lines)."""
    cells = []
    depth = 0
    pending = None
    for match in LIBERTY_TOKEN.finditer(text):
        token = match.group(0)
        if token == "{":
            depth += 1
            if pending and depth == 2:
                pending[2] = depth
        elif token == "}":
            depth -= 1
            if pending and pending[2] and depth == 1:
                cells.append((pending[0], pending[1], line_end(text, match.end())))
                pending = None
            if depth < 0:
                raise KitError("unbalanced braces")
        elif match.group(1) and depth == 1:
            start = text.rfind("\n", 0, match.start()) + 1
            if text[start:match.start()].strip():
                raise KitError("cell group does not start its line at %d" % match.start())
            pending = [match.group(1), start, 0]
    if depth != 0 or pending:
        raise KitError("unbalanced braces")
    return cells


def line_end(text, position):
    """The character after the line that holds position and after any blank lines below it."""
    newline = text.find("\n", position)
    return len(text) if newline < 0 else BLANK_LINES.match(text, newline + 1).end()


def remove_spans(text, spans):
    kept = []
    position = 0
    for start, end in sorted(spans):
        kept.append(text[position:start])
        position = end
    kept.append(text[position:])
    return "".join(kept)


# LEF
MACRO_START = re.compile(r"^MACRO (\S+)[ \t]*\n", re.M)


def lef_macros(text):
    """MACRO blocks as (name, first character, character after END and blank lines)."""
    macros = []
    for match in MACRO_START.finditer(text):
        name = match.group(1)
        closing = re.compile(r"^END %s[ \t]*\n" % re.escape(name), re.M).search(text, match.end())
        if not closing:
            raise KitError("MACRO %s has no END" % name)
        macros.append((name, match.start(), line_end(text, closing.end() - 1)))
    return macros


# GDS
GDS_BGNSTR, GDS_STRNAME, GDS_ENDSTR, GDS_ENDLIB, GDS_SNAME = 0x05, 0x06, 0x07, 0x04, 0x12


def gds_records(data):
    position = 0
    while position < len(data):
        length, record = struct.unpack(">HB", data[position:position + 3])
        if length < 4:
            raise KitError("GDS record of length %d at %d" % (length, position))
        yield record, data[position:position + length]
        position += length
        if record == GDS_ENDLIB:
            break
    tail = data[position:]
    if tail.strip(b"\0"):
        raise KitError("GDS data after ENDLIB")


def gds_name(record):
    return record[4:].rstrip(b"\0").decode("ascii")


# Banned structures are cut out of the record stream. Reading and writing the library with KLayout would rewrite the
# dates and records of every cell kept.
def filter_gds(data, banned):
    output = []
    structure = []
    removed = []
    for record, raw in gds_records(data):
        if record == GDS_BGNSTR:
            structure = [raw]
            continue
        if structure:
            structure.append(raw)
            if record == GDS_SNAME and gds_name(raw) in banned:
                raise KitError("a structure refers to banned %s" % gds_name(raw))
            if record == GDS_ENDSTR:
                name = next(gds_name(item) for item in structure if item[2] == GDS_STRNAME)
                if name in banned:
                    removed.append(name)
                else:
                    output.extend(structure)
                structure = []
            continue
        output.append(raw)
    result = b"".join(output)
    # The installed streams are padded with zeros to whole 2048-byte blocks, and so is the copy.
    if len(data) % 2048 == 0:
        result += b"\0" * (-len(result) % 2048)
    return result, removed


# EXTRACTION RULES
def routing_layers(tech_lef):
    """Routing layers of the tech LEF in order, with their default width."""
    layers = []
    for match in re.finditer(r"^LAYER (\S+)\s*\n(.*?)^END \1", tech_lef, re.M | re.S):
        body = match.group(2)
        if re.search(r"^\s*TYPE ROUTING\s*;", body, re.M):
            width = re.search(r"^\s*WIDTH ([\d.]+)\s*;", body, re.M)
            layers.append((match.group(1), decimal.Decimal(width.group(1)) if width else None))
    if not layers:
        raise KitError("no routing layer in the tech LEF")
    return layers


def format_like(token, value):
    """Writes value in the notation of token, with every digit of the exact product."""
    value = value.normalize()
    if "e" not in token.lower():
        return format(value, "f")
    sign, digits, exponent = value.as_tuple()
    mantissa = "".join(str(digit) for digit in digits)
    power = exponent + len(digits) - 1
    text = mantissa[0] + ("." + mantissa[1:] if len(mantissa) > 1 else "")
    marker = "E" if "E" in token else "e"
    return "%s%s%s%s%02d" % ("-" if sign else "", text, marker, "-" if power < 0 else "+", abs(power))


def scale_token(token, factor):
    value = decimal.Decimal(token)
    if value == 0 or factor == 1:
        return token
    return format_like(token, value * factor)


RULES_HEADER = re.compile(r"^Metal (\d+) (RESOVER|OVER|UNDER|DIAGUNDER|OVERUNDER)\b(.*)$")
RULES_FIXED = re.compile(r"^(Extraction Rules for OpenRCX|DIAGMODEL ON|LayerCount \d+|DensityRate [\d\s]+|"
                         r"DensityModel \d+|END DensityModel \d+|END DIST|WIDTH Table \d+ entries:.*|"
                         r"DIST count \d+ width [\d.]+)\s*$")


def rules_layer_names(text, layers):
    """Maps the rules file's metal numbers to tech LEF names, after checking count and widths."""
    count = re.search(r"^LayerCount (\d+)\s*$", text, re.M)
    if not count or int(count.group(1)) != len(layers):
        raise KitError("rules LayerCount %s against %d routing layers in the tech LEF"
                       % (count.group(1) if count else "missing", len(layers)))
    names = {}
    for match in re.finditer(r"^Metal (\d+) \w+\s*\nWIDTH Table 1 entries:\s*([\d.]+)", text, re.M):
        number = int(match.group(1))
        if not 1 <= number <= len(layers):
            raise KitError("rules Metal %d has no routing layer in the tech LEF" % number)
        name, width = layers[number - 1]
        if width is None or decimal.Decimal(match.group(2)) != width:
            raise KitError("rules Metal %d width %s differs from %s width %s"
                           % (number, match.group(2), name, width))
        names[number] = name
    if sorted(names) != list(range(1, len(layers) + 1)):
        raise KitError("rules cover metals %s" % sorted(names))
    return names


def scale_rules(text, names):
    """Scales the coupling and ground columns of every capacitance table by the table's own metal."""
    lines = text.split("\n")
    metal = None
    kind = None
    inside = False
    changed = 0
    for index, line in enumerate(lines):
        header = RULES_HEADER.match(line)
        if header:
            metal = int(header.group(1))
            kind = header.group(2)
            continue
        if not line.strip():
            continue
        if line.startswith("DIST count"):
            inside = True
            continue
        if line.startswith("END DIST"):
            inside = False
            continue
        if RULES_FIXED.match(line):
            continue
        tokens = line.split()
        if not inside or len(tokens) != 4 or metal is None:
            raise KitError("rules line %d not understood: %s" % (index + 1, line))
        for token in tokens:
            decimal.Decimal(token)
        # RESOVER rows are two spacings, an unused column and the resistance.
        factor = CAP_SCALE.get(names[metal], decimal.Decimal(1))
        if kind == "RESOVER" or factor == 1:
            continue
        tokens[1] = scale_token(tokens[1], factor)
        tokens[2] = scale_token(tokens[2], factor)
        updated = " ".join(tokens)
        if updated != line:
            changed += 1
        lines[index] = updated
    return "\n".join(lines), changed


# LAYER RC ESTIMATES
SET_LAYER = re.compile(r"^set_layer_rc -layer (\S+) -resistance (\S+) -capacitance (\S+)\s*$")
SET_VIA = re.compile(r"^set_layer_rc -via (\S+) -resistance (\S+)\s*$")
SET_WIRE = re.compile(r"^set_wire_rc -(signal|clock) -resistance (\S+) -capacitance (\S+)\s*$")


def scale_set_rc(text):
    lines = text.split("\n")
    layer_caps = {}
    for line in lines:
        match = SET_LAYER.match(line)
        if match:
            layer_caps[match.group(1)] = decimal.Decimal(match.group(3))
    for name in CAP_SCALE:
        if name not in layer_caps:
            raise KitError("%s has no set_layer_rc line for %s" % (SET_RC, name))

    for index, line in enumerate(lines):
        if not line.strip() or line.startswith("#") or SET_VIA.match(line):
            continue
        layer = SET_LAYER.match(line)
        wire = SET_WIRE.match(line)
        if layer:
            factor = CAP_SCALE.get(layer.group(1), decimal.Decimal(1))
            lines[index] = line.replace("-capacitance " + layer.group(3),
                                        "-capacitance " + scale_token(layer.group(3), factor))
        elif wire:
            members = WIRE_LAYERS[wire.group(1)]
            before = sum(layer_caps[name] for name in members)
            after = sum(layer_caps[name] * CAP_SCALE.get(name, 1) for name in members)
            scaled = decimal.Context(prec=6).create_decimal(decimal.Decimal(wire.group(3)) * after / before)
            lines[index] = line.replace("-capacitance " + wire.group(3),
                                        "-capacitance " + format_like(wire.group(3), scaled))
        else:
            raise KitError("%s line %d not understood: %s" % (SET_RC, index + 1, line))
    return "\n".join(lines)


# BANNED CELLS
def banned_cells(source):
    banned = {base + suffix for base in BANNED_LOGIC for suffix in VT_SUFFIXES}
    banned |= {base + SLVT_SUFFIX for base in LEF_ONLY_FLOPS}
    flops = 0
    for relative in sorted(walk(source)):
        if LIBERTY_NAME.match(relative) and "_SLVT_" in relative:
            text = read_liberty(os.path.join(source, relative))
            if not FLOP_GROUP.search(text):
                continue
            for name, start, end in liberty_cells(text):
                if name.endswith(SLVT_SUFFIX) and FLOP_GROUP.search(text, start, end):
                    banned.add(name)
                    flops += 1
    if not flops:
        raise KitError("no SLVT flip-flop found in the Liberty files")
    return banned


# COPY
def walk(root):
    for folder, subfolders, files in os.walk(root):
        subfolders.sort()
        for name in sorted(files):
            yield os.path.relpath(os.path.join(folder, name), root)


def tree_digest(root):
    entries = []
    for relative in walk(root):
        path = os.path.join(root, relative)
        if os.path.islink(path):
            entries.append("link %s %s" % (relative, os.readlink(path)))
        else:
            entries.append("%s %s" % (digest(read_bytes(path)), relative))
    return entries


def build(source, output, banned):
    layers = routing_layers(read_bytes(os.path.join(source, TECH_LEF)).decode("latin-1"))
    removed = {}
    for relative in walk(source):
        origin = os.path.join(source, relative)
        target = os.path.join(output, relative)
        os.makedirs(os.path.dirname(target), exist_ok=True)
        if os.path.islink(origin):
            link = os.readlink(origin)
            if os.path.isabs(link):
                raise KitError("%s links outside the kit to %s" % (relative, link))
            os.symlink(link, target)
            continue

        data = read_bytes(origin)
        if LIBERTY_NAME.match(relative):
            text = read_liberty(origin)
            quick = set(CELL_LINE.findall(text)) & banned
            cells = [cell for cell in liberty_cells(text) if cell[0] in banned] if quick else []
            if cells:
                data = write_liberty(remove_spans(text, [cell[1:] for cell in cells]), relative.endswith(".gz"))
                removed[relative] = [cell[0] for cell in cells]
        elif relative in CELL_LEFS or relative in MULTIBIT_LEFS:
            text = data.decode("latin-1")
            macros = [macro for macro in lef_macros(text) if macro[0] in banned]
            if macros:
                data = remove_spans(text, [macro[1:] for macro in macros]).encode("latin-1")
                removed[relative] = [macro[0] for macro in macros]
        elif relative in CELL_GDS:
            data, names = filter_gds(data, banned)
            removed[relative] = names
        elif relative == RULES:
            text = data.decode("latin-1")
            scaled, changed = scale_rules(text, rules_layer_names(text, layers))
            if not changed:
                raise KitError("no capacitance scaled in %s" % RULES)
            data = scaled.encode("latin-1")
        elif relative == SET_RC:
            data = scale_set_rc(data.decode("latin-1")).encode("latin-1")

        with open(target, "wb") as stream:
            stream.write(data)
        os.chmod(target, os.stat(origin).st_mode & 0o777)
    return removed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("output", help="folder for the updated platform, such as build/kit/asap7")
    parser.add_argument("--source", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                         "platforms/asap7"))
    arguments = parser.parse_args()
    source = os.path.abspath(arguments.source)
    output = os.path.abspath(arguments.output)
    manifest = output + ".sha256"
    if os.path.commonpath([source, output]) == source:
        raise KitError("the copy must lie outside the installed kit")

    # The copy is named by the digests of this script and of the installed tree. A manifest that names both and
    # matches the copy's files means there is nothing to do.
    script = digest(read_bytes(os.path.abspath(__file__)))
    installed = digest("\n".join(tree_digest(source)).encode())
    stamp = ["# kit_update.py %s" % script, "# installed %s" % installed]
    if os.path.isdir(output) and os.path.exists(manifest):
        with open(manifest) as stream:
            recorded = stream.read().split("\n")
        if recorded[:2] == stamp and recorded[2:-1] == tree_digest(output):
            os.utime(manifest)
            print("kit_update: %s is up to date (%s)" % (arguments.output, digest("\n".join(recorded).encode())[:16]))
            return

    banned = banned_cells(source)
    staging = output + ".new"
    shutil.rmtree(staging, ignore_errors=True)
    os.makedirs(staging)
    removed = build(source, staging, banned)

    # A file that comes out as before keeps its date, so that stages reading it are not run again.
    if os.path.isdir(output):
        for relative in walk(staging):
            old = os.path.join(output, relative)
            new = os.path.join(staging, relative)
            if os.path.islink(new) or os.path.islink(old) or not os.path.isfile(old):
                continue
            if read_bytes(old) == read_bytes(new):
                status = os.stat(old)
                os.utime(new, ns=(status.st_atime_ns, status.st_mtime_ns))
    shutil.rmtree(output, ignore_errors=True)
    os.replace(staging, output)

    for relative in sorted(removed):
        print("kit_update: %s: %d cells removed" % (relative, len(removed[relative])))
    content = "\n".join(stamp + tree_digest(output)) + "\n"
    with open(manifest + ".new", "w") as stream:
        stream.write(content)
    os.replace(manifest + ".new", manifest)
    print("kit_update: wrote %s (%s)" % (arguments.output, digest(content.encode())[:16]))


if __name__ == "__main__":
    try:
        main()
    except (KitError, OSError, decimal.InvalidOperation) as error:
        print("kit_update: FAIL: %s" % error)
        sys.exit(1)
