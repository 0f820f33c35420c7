# klayout -zz -r checks/views_broken_gds.py -rd gds=GDS -rd out=GDS -rd label=NAME
import os

import pya

layout = pya.Layout()
layout.read(gds)
top = layout.top_cells()[0]
removed = 0
for index in layout.layer_indexes():
    for shape in list(top.shapes(index).each()):
        if shape.is_text() and shape.text_string == label:
            top.shapes(index).erase(shape)
            removed += 1
print(f"views: {removed} labels {label} removed from {top.name}", flush=True)
layout.write(out)
os._exit(0 if removed else 1)
