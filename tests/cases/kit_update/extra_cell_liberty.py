from bad_copy import read_text, remove_block, write_text

# XOR2x1 is allowed, yet it is taken out of one LVT Liberty file.
EXPECT = "allowed cells removed: XOR2x1_ASAP7_75t_L"

LIBRARY = "lib/NLDM/asap7sc7p5t_SIMPLE_LVT_TT_nldm_211120.lib.gz"


def damage(copy, installed):
    text = read_text(copy, LIBRARY)
    write_text(copy, LIBRARY, remove_block(text, r"^  cell \(XOR2x1_ASAP7_75t_L\)", r"^  cell \(XOR2x2_ASAP7_75t_L\)",
                                           keep_end=True))
