import os

# A file of the platform is left out of the copy.
EXPECT = "verilog/fakeram7_256x32.sv is missing from the copy"


def damage(copy, installed):
    os.unlink(os.path.join(copy, "verilog/fakeram7_256x32.sv"))
