from bad_copy import restore

# The LVT cell GDS is the installed one, with the banned structures.
EXPECT = "asap7sc7p5t_28_L_220121a.gds: banned cells left"


def damage(copy, installed):
    restore(copy, installed, "gds/asap7sc7p5t_28_L_220121a.gds")
