from bad_copy import read_text, write_text

# The SLVT scan flop SDFHx1 comes back into the FF sequential library, after the clock gates as installed.
EXPECT = "banned cells left: SDFHx1_ASAP7_75t_SL"

LIBRARY = "lib/NLDM/asap7sc7p5t_SEQ_SLVT_FF_nldm_220123.lib"


def damage(copy, installed):
    old = read_text(installed, LIBRARY)
    start = old.index("  cell (SDFHx1_ASAP7_75t_SL)")
    end = old.index("  cell (SDFHx2_ASAP7_75t_SL)")
    text = read_text(copy, LIBRARY)
    anchor = text.rstrip().rindex("\n") + 1
    write_text(copy, LIBRARY, text[:anchor] + old[start:end] + text[anchor:])
