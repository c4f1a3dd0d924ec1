from bad_copy import restore

# One SS Liberty file is the installed one, with the four banned RVT cells.
EXPECT = "asap7sc7p5t_SIMPLE_RVT_SS_nldm_211120.lib.gz: banned cells left"


def damage(copy, installed):
    restore(copy, installed, "lib/NLDM/asap7sc7p5t_SIMPLE_RVT_SS_nldm_211120.lib.gz")
