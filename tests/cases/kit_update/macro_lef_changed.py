from bad_copy import read_text, write_text

# A macro LEF gets a moved pin rectangle.
EXPECT = "lef/fakeram7_256x32.lef: cell fakeram7_256x32 changed"

LEF = "lef/fakeram7_256x32.lef"


def damage(copy, installed):
    text = read_text(copy, LEF)
    first = text.index("RECT ")
    write_text(copy, LEF, text[:first] + "RECT 0.001 " + text[first + len("RECT "):])
