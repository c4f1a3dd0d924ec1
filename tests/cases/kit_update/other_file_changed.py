from bad_copy import read_text, write_text

# The tech LEF gets a wider M4.
EXPECT = "lef/asap7_tech_1x_201209.lef changed"

LEF = "lef/asap7_tech_1x_201209.lef"


def damage(copy, installed):
    text = read_text(copy, LEF)
    start = text.index("LAYER M4")
    width = text.index("WIDTH 0.024 ;", start)
    write_text(copy, LEF, text[:width] + "WIDTH 0.025 ;" + text[width + len("WIDTH 0.024 ;"):])
