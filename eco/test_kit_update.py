import argparse
import collections
import gzip
import os
import re
import shutil
import struct
import subprocess
import sys
import tempfile

# EXPECTED UPDATE
CAP_FACTORS = {"M1": 1.12, "M2": 1.12, "M3": 1.12, "M4": 1.07, "M5": 1.07, "M6": 1.07, "M7": 1.07}
WIRE_LAYERS = {"signal": ["M2", "M3", "M4", "M5", "M6", "M7"], "clock": ["M4", "M5", "M6", "M7"]}
BANNED_LOGIC = ["XOR2xp5", "XNOR2xp5", "HAxp5", "FAx1"]
VT_SUFFIXES = ["_ASAP7_75t_L", "_ASAP7_75t_R", "_ASAP7_75t_SL"]
LEF_ONLY_FLOPS = ["DFHV2Xx1", "DFHV2Xx2", "DFHV2Xx3", "DFHV2Xx4"]
SLVT_FLOPS_PER_SEQ_LIBRARY = 17  # DFF, DFFASRHQN and SDF cells of the SEQ SLVT library
TOLERANCE = 1e-6
WIRE_TOLERANCE = 1e-5  # set_wire_rc keeps six digits

RULES = "rcx_patterns.rules"
SET_RC = "setRC.tcl"
TECH_LEF = "lef/asap7_tech_1x_201209.lef"

failures = []
changes = []


def fail(message):
    failures.append(message)
    print("test_kit_update: FAIL: " + message)


def read_bytes(path):
    with open(path, "rb") as stream:
        return stream.read()


def text_of(path):
    data = read_bytes(path)
    if path.endswith(".gz"):
        data = gzip.decompress(data)
    return data.decode("latin-1")


def short(name):
    return re.sub(r"_ASAP7_75t_\w+$", "", name)


# TREE
def tree(root):
    entries = {}
    for folder, subfolders, files in os.walk(root):
        for name in files:
            path = os.path.join(folder, name)
            relative = os.path.relpath(path, root)
            if os.path.islink(path):
                entries[relative] = ("link", os.readlink(path))
            else:
                entries[relative] = ("file", oct(os.stat(path).st_mode & 0o777))
    return entries


# SEGMENTS
# A file is cut at each line that opens a cell, so that a removed cell leaves the segments around it untouched.
def segments(text, opener, closer):
    """Returns the head, the named segments in order and the tail."""
    tail_at = closer(text)
    body = text[:tail_at]
    starts = [(match.start(), match.group(1)) for match in opener.finditer(body)]
    head = body[:starts[0][0]] if starts else body
    named = []
    for index, (start, name) in enumerate(starts):
        end = starts[index + 1][0] if index + 1 < len(starts) else len(body)
        named.append((name, body[start:end]))
    return head, named, text[tail_at:]


LIBERTY_CELL = re.compile(r'^[ \t]*cell\s*\(\s*"?([^\s")]+)"?\s*\)\s*\{', re.M)
LEF_MACRO = re.compile(r"^MACRO (\S+)", re.M)


def liberty_tail(text):
    return text.rstrip().rfind("\n") + 1


def lef_tail(text):
    found = list(re.finditer(r"^END LIBRARY", text, re.M))
    return found[-1].start() if found else len(text)


SPLITTERS = {"liberty": (LIBERTY_CELL, liberty_tail), "lef": (LEF_MACRO, lef_tail)}


def compare_segments(relative, installed, copy, kind):
    head, cells, tail = segments(installed, *SPLITTERS[kind])
    new_head, new_cells, new_tail = segments(copy, *SPLITTERS[kind])
    if head != new_head:
        fail("%s: text before the first cell changed" % relative)
    if tail != new_tail:
        fail("%s: text after the last cell changed" % relative)
    before = dict(cells)
    after = dict(new_cells)
    if len(before) != len(cells) or len(after) != len(new_cells):
        fail("%s: a cell appears twice" % relative)
    for name in after:
        if name not in before:
            fail("%s: cell %s added" % (relative, name))
        elif after[name] != before[name]:
            fail("%s: cell %s changed" % (relative, name))
    if [name for name, _ in new_cells] != [name for name, _ in cells if name in after]:
        fail("%s: cells reordered" % relative)
    return [name for name in before if name not in after]


# LIBERTY AND LEF
def check_cells(relative, installed_path, copy_path, kind, banned, removed):
    installed = text_of(installed_path)
    if read_bytes(installed_path) == read_bytes(copy_path):
        names = [name for name, _ in segments(installed, *SPLITTERS[kind])[1]]
        gone = []
    else:
        copy = text_of(copy_path)
        gone = compare_segments(relative, installed, copy, kind)
        names = [name for name, _ in segments(copy, *SPLITTERS[kind])[1]]
        if copy_path.endswith(".gz"):
            header = read_bytes(copy_path)[:10]
            if struct.unpack("<I", header[4:8])[0] != 0:
                fail("%s: gzip header carries a date" % relative)
    left = sorted(set(names) & banned)
    if left:
        fail("%s: banned cells left: %s" % (relative, " ".join(left)))
    extra = sorted(set(gone) - banned)
    if extra:
        fail("%s: allowed cells removed: %s" % (relative, " ".join(extra)))
    if gone:
        removed[relative] = gone
    return names


# GDS
def gds_structures(data):
    """Returns the records before the first structure, each structure's records by name, and the closing records."""
    position = 0
    head = []
    structures = collections.OrderedDict()
    current = None
    tail = []
    while position < len(data):
        length, record = struct.unpack(">HB", data[position:position + 3])
        if length < 4:
            if data[position:].strip(b"\0"):
                raise ValueError("GDS record of length %d at %d" % (length, position))
            break
        raw = data[position:position + length]
        position += length
        if record == 0x05:
            current = [raw]
        elif current is not None:
            current.append(raw)
            if record == 0x07:
                name = next(item[4:].rstrip(b"\0").decode() for item in current if item[2] == 0x06)
                structures[name] = b"".join(current)
                current = None
        elif structures:
            tail.append(raw)
        else:
            head.append(raw)
    return b"".join(head), structures, b"".join(tail)


def check_gds(relative, installed_path, copy_path, banned, removed):
    try:
        head, before, tail = gds_structures(read_bytes(installed_path))
        new_head, after, new_tail = gds_structures(read_bytes(copy_path))
    except (ValueError, struct.error) as error:
        fail("%s: %s" % (relative, error))
        return []
    if head != new_head or tail != new_tail:
        fail("%s: library records changed" % relative)
    for name, data in after.items():
        if name not in before:
            fail("%s: structure %s added" % (relative, name))
        elif data != before[name]:
            fail("%s: structure %s changed" % (relative, name))
    gone = [name for name in before if name not in after]
    left = sorted(set(after) & banned)
    if left:
        fail("%s: banned cells left: %s" % (relative, " ".join(left)))
    extra = sorted(set(gone) - banned)
    if extra:
        fail("%s: allowed cells removed: %s" % (relative, " ".join(extra)))
    if gone:
        removed[relative] = gone
    return list(after)


KLAYOUT_LIST = """
import sys
import klayout.db as db
for path in sys.argv[1:]:
    layout = db.Layout()
    layout.read(path)
    print(path, " ".join(sorted(cell.name for cell in layout.each_cell())))
"""


def klayout_cells(paths):
    python = os.environ.get("PYTHON_EXE")
    if not python:
        fail("PYTHON_EXE is not set, so the GDS copies cannot be read with KLayout")
        return {}
    result = subprocess.run([python, "-c", KLAYOUT_LIST] + paths, capture_output=True, text=True, timeout=300)
    if result.returncode != 0:
        fail("KLayout could not read the GDS copies: %s" % result.stderr.strip()[-400:])
        return {}
    cells = {}
    for line in result.stdout.splitlines():
        path, _, names = line.partition(" ")
        cells[path] = set(names.split())
    return cells


# EXTRACTION RULES
def routing_layers(tech):
    layers = []
    for match in re.finditer(r"^LAYER (\S+)\s*\n(.*?)^END \1", tech, re.M | re.S):
        if re.search(r"TYPE ROUTING", match.group(2)):
            width = re.search(r"^\s*WIDTH ([\d.]+)\s*;", match.group(2), re.M)
            layers.append((match.group(1), float(width.group(1))))
    return layers


def rules_metal_names(text, layers):
    """The rules file numbers metals by routing level. The widths of its tables must be those of the tech LEF."""
    names = {}
    count = re.search(r"^LayerCount (\d+)", text, re.M)
    if not count or int(count.group(1)) != len(layers):
        fail("%s: LayerCount does not equal the %d routing layers of the tech LEF" % (RULES, len(layers)))
    for match in re.finditer(r"^Metal (\d+) (\w+)\s*\nWIDTH Table 1 entries:\s*([\d.]+)", text, re.M):
        number = int(match.group(1))
        if number > len(layers):
            fail("%s: Metal %d has no routing layer" % (RULES, number))
            continue
        name, width = layers[number - 1]
        if abs(float(match.group(3)) - width) > 1e-9:
            fail("%s: Metal %d %s width %s against %s width %g" % (RULES, number, match.group(2), match.group(3),
                                                                     name, width))
        names[number] = name
    return names


def ratio_stats():
    return {"count": 0, "changed": 0, "low": None, "high": None}


def note_ratio(stats, old, new):
    stats["count"] += 1
    if old != new:
        stats["changed"] += 1
    ratio = new / old
    stats["low"] = ratio if stats["low"] is None else min(stats["low"], ratio)
    stats["high"] = ratio if stats["high"] is None else max(stats["high"], ratio)


def check_rules(installed, copy, names):
    old_lines = installed.split("\n")
    new_lines = copy.split("\n")
    if len(old_lines) != len(new_lines):
        fail("%s: %d lines against %d installed" % (RULES, len(new_lines), len(old_lines)))
        return
    stats = collections.defaultdict(ratio_stats)
    metal = kind = None
    for number, (old, new) in enumerate(zip(old_lines, new_lines), 1):
        header = re.match(r"^Metal (\d+) (\w+)", old)
        if header:
            metal, kind = int(header.group(1)), header.group(2)
        old_tokens, new_tokens = old.split(), new.split()
        numeric = len(old_tokens) == 4 and all(re.match(r"^[-\d.eE+]+$", token) for token in old_tokens)
        if not numeric:
            if old != new:
                fail("%s line %d changed: %s" % (RULES, number, new))
            continue
        if len(new_tokens) != 4:
            fail("%s line %d has %d columns" % (RULES, number, len(new_tokens)))
            continue
        layer = names.get(metal, "Metal %s" % metal)
        try:
            old_values = [float(token) for token in old_tokens]
            new_values = [float(token) for token in new_tokens]
        except ValueError:
            fail("%s line %d is not numeric: %s" % (RULES, number, new))
            continue
        # RESOVER rows are two spacings, an unused column and the resistance. Other rows are the spacing, the
        # coupling and the fringe (ground) capacitance and the resistance, and DIAGUNDER rows hold the diagonal
        # capacitance in the same two columns.
        factor = CAP_FACTORS.get(layer, 1.0)
        if kind == "RESOVER":
            columns = {"resistance table": [0, 1, 2, 3]}
            expected = {"resistance table": 1.0}
        elif kind == "DIAGUNDER":
            columns = {"spacing": [0], "diagonal": [1, 2], "resistance": [3]}
            expected = {"spacing": 1.0, "diagonal": factor, "resistance": 1.0}
        else:
            columns = {"spacing": [0], "coupling": [1], "fringe": [2], "resistance": [3]}
            expected = {"spacing": 1.0, "coupling": factor, "fringe": factor, "resistance": 1.0}
        for term, indexes in columns.items():
            for index in indexes:
                old_value, new_value = old_values[index], new_values[index]
                if old_value == 0:
                    if new_value != 0:
                        fail("%s line %d column %d: zero became %s" % (RULES, number, index + 1, new_tokens[index]))
                    continue
                key = (layer, term)
                note_ratio(stats[key], old_value, new_value)
                ratio = new_value / old_value
                if old_tokens[index] != new_tokens[index]:
                    changes.append("%s:%d:%d %s %s -> %s ratio %.6f" % (RULES, number, index + 1, layer,
                                                                        old_tokens[index], new_tokens[index], ratio))
                if abs(ratio - expected[term]) > TOLERANCE * expected[term]:
                    stats[key].setdefault("wrong", 0)
                    stats[key]["wrong"] += 1

    print("%s, nonzero numbers by routing layer and term:" % RULES)
    print("  %-6s %-17s %6s %8s %10s %10s %9s" % ("layer", "term", "count", "changed", "low", "high", "expected"))
    for (layer, term), item in sorted(stats.items(), key=lambda entry: (len(entry[0][0]), entry[0])):
        factor = CAP_FACTORS.get(layer, 1.0) if term in ("coupling", "fringe", "diagonal") else 1.0
        if term != "spacing":
                print("  %-6s %-17s %6d %8d %10.6f %10.6f %9.4f" % (layer, term, item["count"], item["changed"],
                                                               item["low"], item["high"], factor))
        if item.get("wrong"):
            fail("%s: %s %s has %d numbers off the factor %.4f (ratios %.6f to %.6f)"
                 % (RULES, layer, term, item["wrong"], factor, item["low"], item["high"]))
    for layer in CAP_FACTORS:
        for term in ("coupling", "fringe"):
            if (layer, term) not in stats:
                fail("%s: no nonzero %s capacitance found on %s" % (RULES, term, layer))


# LAYER RC ESTIMATES
def parse_set_rc(text):
    entries = collections.OrderedDict()
    for number, line in enumerate(text.split("\n"), 1):
        layer = re.match(r"^set_layer_rc -layer (\S+) -resistance (\S+) -capacitance (\S+)\s*$", line)
        via = re.match(r"^set_layer_rc -via (\S+) -resistance (\S+)\s*$", line)
        wire = re.match(r"^set_wire_rc -(signal|clock) -resistance (\S+) -capacitance (\S+)\s*$", line)
        if layer:
            entries[layer.group(1)] = (float(layer.group(2)), float(layer.group(3)))
        elif via:
            entries[via.group(1)] = (float(via.group(2)), None)
        elif wire:
            entries["wire " + wire.group(1)] = (float(wire.group(2)), float(wire.group(3)))
        elif line.strip() and not line.startswith("#"):
            fail("%s line %d not understood: %s" % (SET_RC, number, line))
        else:
            entries["line %d" % number] = line
    return entries


def check_set_rc(installed, copy):
    before = parse_set_rc(installed)
    after = parse_set_rc(copy)
    if list(before) != list(after):
        fail("%s: lines added, removed or reordered" % SET_RC)
        return
    layer_caps = {name: value[1] for name, value in before.items() if name in CAP_FACTORS}
    print("%s:" % SET_RC)
    for name, old in before.items():
        new = after[name]
        if name.startswith("line "):
            if old != new:
                fail("%s: %s changed" % (SET_RC, name))
            continue
        if old[0] != new[0]:
            fail("%s: %s resistance changed from %g to %g" % (SET_RC, name, old[0], new[0]))
        if old[1] is None:
            print("  %-12s resistance %g unchanged, no capacitance" % (name, old[0]))
            continue
        if name.startswith("wire "):
            members = WIRE_LAYERS[name.split()[1]]
            factor = sum(layer_caps[layer] * CAP_FACTORS[layer] for layer in members) / sum(
                layer_caps[layer] for layer in members)
            tolerance = WIRE_TOLERANCE
        else:
            factor = CAP_FACTORS.get(name, 1.0)
            tolerance = TOLERANCE
        ratio = new[1] / old[1]
        print("  %-12s capacitance %.6g -> %.6g ratio %.6f expected %.6f, resistance unchanged"
              % (name, old[1], new[1], ratio, factor))
        if old[1] != new[1]:
            changes.append("%s %s capacitance %g -> %g ratio %.6f" % (SET_RC, name, old[1], new[1], ratio))
        if abs(ratio - factor) > tolerance * factor:
            fail("%s: %s capacitance ratio %.6f, expected %.6f" % (SET_RC, name, ratio, factor))


# TOOL READ
OPENROAD_READ = """
foreach path $::env(KIT_LEFS) { read_lef $path }
foreach path $::env(KIT_LIBS) { read_liberty $path }
foreach lib [get_libs *] { puts "liberty [get_name $lib] [llength [get_lib_cells -quiet [get_name $lib]/*]]" }
foreach lib [[ord::get_db] getLibs] { puts "lef [$lib getName] [llength [$lib getMasters]]" }
"""


def openroad_read(copy, lefs, libraries, expected_masters, expected_cells):
    tool = shutil.which("openroad")
    if not tool:
        fail("openroad is not on the PATH, so the copy cannot be read by the tools")
        return
    with tempfile.NamedTemporaryFile("w", suffix=".tcl", delete=False) as script:
        script.write(OPENROAD_READ)
    environment = dict(os.environ, KIT_LEFS=" ".join(os.path.join(copy, path) for path in lefs),
                       KIT_LIBS=" ".join(os.path.join(copy, path) for path in libraries))
    try:
        result = subprocess.run([tool, "-no_init", "-no_splash", "-exit", script.name], capture_output=True,
                                text=True, timeout=600, env=environment)
    finally:
        os.unlink(script.name)
    errors = [line for line in result.stdout.splitlines() if line.startswith("[ERROR")]
    if result.returncode != 0 or errors:
        fail("openroad could not read the copy: %s" % (errors or result.stderr.strip()[-400:]))
        return
    masters = sum(int(line.split()[2]) for line in result.stdout.splitlines() if line.startswith("lef "))
    cells = {line.split()[1]: int(line.split()[2]) for line in result.stdout.splitlines()
             if line.startswith("liberty ")}
    print("openroad read %d LEF files (%d masters) and %d Liberty files" % (len(lefs), masters, len(cells)))
    if masters != expected_masters:
        fail("openroad finds %d masters in the cell LEFs, expected %d" % (masters, expected_masters))
    for name, count in expected_cells.items():
        if cells.get(name) != count:
            fail("openroad finds %s cells in %s, expected %d" % (cells.get(name), name, count))


# BANNED CELLS
def expected_banned(installed, entries):
    banned = {base + suffix for base in BANNED_LOGIC for suffix in VT_SUFFIXES}
    banned |= {base + "_ASAP7_75t_SL" for base in LEF_ONLY_FLOPS}
    for relative in entries:
        if not relative.startswith("lib/") or "_SLVT_" not in relative or entries[relative][0] != "file":
            continue
        text = text_of(os.path.join(installed, relative))
        flops = []
        for name, body in segments(text, LIBERTY_CELL, liberty_tail)[1]:
            if name.endswith("_ASAP7_75t_SL") and re.search(r"^\s*(ff|ff_bank)\s*\(", body, re.M):
                flops.append(name)
        if "_SEQ_" in relative and len(flops) != SLVT_FLOPS_PER_SEQ_LIBRARY:
            fail("%s holds %d flip-flops, expected %d" % (relative, len(flops), SLVT_FLOPS_PER_SEQ_LIBRARY))
        banned |= set(flops)
    return banned


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("copy", help="updated platform folder, such as build/kit/asap7")
    parser.add_argument("--installed", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                            "platforms/asap7"))
    parser.add_argument("--list", help="file for every changed number and removed cell")
    arguments = parser.parse_args()
    installed = os.path.abspath(arguments.installed)
    copy = os.path.abspath(arguments.copy)
    for folder in (installed, copy):
        if not os.path.isdir(folder):
            fail("no folder %s" % folder)
            return

    before = tree(installed)
    after = tree(copy)
    for relative in sorted(set(before) - set(after)):
        fail("%s is missing from the copy" % relative)
    for relative in sorted(set(after) - set(before)):
        fail("%s is not in the installed kit" % relative)
    for relative in sorted(set(before) & set(after)):
        if before[relative] != after[relative]:
            fail("%s is %s in the copy and %s installed" % (relative, after[relative], before[relative]))

    banned = expected_banned(installed, before)
    removed = {}
    remaining = {}
    gds_paths = {}
    identical = 0
    for relative in sorted(set(before) & set(after)):
        if before[relative][0] != "file":
            continue
        installed_path = os.path.join(installed, relative)
        copy_path = os.path.join(copy, relative)
        try:
            if re.search(r"\.lib(\.gz)?$", relative):
                remaining[relative] = check_cells(relative, installed_path, copy_path, "liberty", banned, removed)
            elif relative.endswith(".lef") and relative != TECH_LEF:
                remaining[relative] = check_cells(relative, installed_path, copy_path, "lef", banned, removed)
            elif relative.endswith(".gds"):
                remaining[relative] = check_gds(relative, installed_path, copy_path, banned, removed)
                gds_paths[copy_path] = relative
            elif relative == RULES:
                installed_text, copy_text = text_of(installed_path), text_of(copy_path)
                layers = routing_layers(text_of(os.path.join(installed, TECH_LEF)))
                check_rules(installed_text, copy_text, rules_metal_names(installed_text, layers))
            elif relative == SET_RC:
                check_set_rc(text_of(installed_path), text_of(copy_path))
            elif read_bytes(installed_path) != read_bytes(copy_path):
                fail("%s changed" % relative)
            else:
                identical += 1
        except (OSError, EOFError, gzip.BadGzipFile, UnicodeDecodeError, ValueError) as error:
            fail("%s could not be compared: %s" % (relative, error))

    # GDS read by KLayout
    for path, names in klayout_cells(sorted(gds_paths)).items():
        if names != set(remaining[gds_paths[path]]):
            fail("KLayout reads other cells from %s than its records hold" % gds_paths[path])
    if len(gds_paths) and not failures:
        print("KLayout read %d GDS files" % len(gds_paths))

    print("removed cells:")
    for relative in sorted(removed):
        print("  %-58s %3d  %s" % (relative, len(removed[relative]),
                                   " ".join(sorted({short(name) for name in removed[relative]}))))
        changes.extend("%s removed %s" % (relative, name) for name in removed[relative])
    print("%d other files are byte for byte as installed" % identical)

    # The tools read the copy
    cell_lefs = sorted(path for path in remaining if re.match(r"lef/asap7sc7p5t_28_(L|R|SL)_", path))
    libraries = sorted(path for path in removed if path.startswith("lib/") and before[path][0] == "file")
    if cell_lefs and libraries:
        openroad_read(copy, [TECH_LEF] + cell_lefs, libraries, sum(len(remaining[path]) for path in cell_lefs),
                      {os.path.basename(path).split(".")[0]: len(remaining[path]) for path in libraries})
    else:
        fail("no changed cell LEF or Liberty to read with openroad")

    if arguments.list:
        with open(arguments.list, "w") as stream:
            stream.write("\n".join(changes) + "\n")
        print("every change is listed in %s (%d lines)" % (arguments.list, len(changes)))


if __name__ == "__main__":
    try:
        main()
    except Exception as error:
        fail("crashed: %r" % error)
        raise
    finally:
        if failures:
            print("test_kit_update: %d failures" % len(failures))
            sys.exit(1)
    print("test_kit_update: PASS")
