import gzip
import os
import re

# The case copy shares its files with the good copy by hard links, so a file is always replaced, never written in
# place.


def read_text(root, relative):
    with open(os.path.join(root, relative), "rb") as stream:
        data = stream.read()
    if relative.endswith(".gz"):
        data = gzip.decompress(data)
    return data.decode("latin-1")


def write_bytes(copy, relative, data):
    target = os.path.join(copy, relative)
    with open(target + ".bad", "wb") as stream:
        stream.write(data)
    os.chmod(target + ".bad", os.stat(target).st_mode & 0o777)
    os.replace(target + ".bad", target)


def write_text(copy, relative, text):
    data = text.encode("latin-1")
    if relative.endswith(".gz"):
        data = gzip.compress(data, mtime=0)
    write_bytes(copy, relative, data)


def restore(copy, installed, relative):
    with open(os.path.join(installed, relative), "rb") as stream:
        write_bytes(copy, relative, stream.read())


def remove_block(text, start_pattern, end_pattern, keep_end=False):
    start = re.search(start_pattern, text, re.M)
    end = re.compile(end_pattern, re.M).search(text, start.end())
    return text[:start.start()] + text[end.start() if keep_end else end.end():]


def rules_rows(text):
    """Yields (line index, metal, table kind) for every numeric row of a rules file."""
    metal = kind = None
    for index, line in enumerate(text.split("\n")):
        header = re.match(r"^Metal (\d+) (\w+)", line)
        if header:
            metal, kind = int(header.group(1)), header.group(2)
        elif len(line.split()) == 4 and re.match(r"^[\d.]", line):
            yield index, metal, kind


def rescale_rules(installed_text, factor_of, columns=(1, 2)):
    """Scales the installed rules by factor_of(metal, kind, column), written with twelve digits."""
    lines = installed_text.split("\n")
    for index, metal, kind in rules_rows(installed_text):
        tokens = lines[index].split()
        for column in range(4):
            factor = factor_of(metal, kind, column) if column in columns else 1.0
            if factor != 1.0 and float(tokens[column]) != 0:
                tokens[column] = "%.12g" % (float(tokens[column]) * factor)
        lines[index] = " ".join(tokens)
    return "\n".join(lines)


def rules_factor(metal, kind):
    if kind == "RESOVER":
        return 1.0
    return 1.12 if metal <= 3 else 1.07 if metal <= 7 else 1.0
