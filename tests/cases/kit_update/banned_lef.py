from bad_copy import restore

# The SLVT cell LEF is the installed one, with its banned MACROs.
EXPECT = "asap7sc7p5t_28_SL_1x_220121a.lef: banned cells left"


def damage(copy, installed):
    restore(copy, installed, "lef/asap7sc7p5t_28_SL_1x_220121a.lef")
