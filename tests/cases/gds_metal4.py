# A copy of a GDS with one Metal4 box added in its top cell, for the mask
# comparison's failing case. Run with klayout -b -r and -rd input, output, top.
import pya

layout = pya.Layout()
layout.read(input)
top = layout.cell(top)
top.shapes(layout.layer(50, 0)).insert(pya.Box(100000, 100000, 102000, 100400))
layout.write(output)
