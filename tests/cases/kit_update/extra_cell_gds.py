import os
import struct

from bad_copy import write_bytes

# The structure of the allowed NAND2xp5 is dropped from the RVT cell GDS.
EXPECT = "allowed cells removed: NAND2xp5_ASAP7_75t_R"

GDS = "gds/asap7sc7p5t_28_R_220121a.gds"


def damage(copy, installed):
    path = os.path.join(copy, GDS)
    with open(path, "rb") as stream:
        data = stream.read()
    kept = []
    structure = None
    position = 0
    while position < len(data):
        length, record = struct.unpack(">HB", data[position:position + 3])
        if length == 0:
            break
        raw = data[position:position + length]
        position += length
        if record == 0x05:
            structure = [raw]
        elif structure is not None:
            structure.append(raw)
            if record == 0x07:
                name = next(item[4:].rstrip(b"\0") for item in structure if item[2] == 0x06)
                if name != b"NAND2xp5_ASAP7_75t_R":
                    kept.extend(structure)
                structure = None
        else:
            kept.append(raw)
    result = b"".join(kept)
    result += b"\0" * (-len(result) % 2048)
    write_bytes(copy, GDS, result)
