from bad_copy import read_text, remove_block, write_text

# The SLVT latch DHLx1 is not a flip-flop, yet its MACRO is taken out of the SLVT cell LEF.
EXPECT = "allowed cells removed: DHLx1_ASAP7_75t_SL"

LEF = "lef/asap7sc7p5t_28_SL_1x_220121a.lef"


def damage(copy, installed):
    text = read_text(copy, LEF)
    write_text(copy, LEF, remove_block(text, r"^MACRO DHLx1_ASAP7_75t_SL\n", r"^END DHLx1_ASAP7_75t_SL\n\n"))
