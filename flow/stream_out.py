import os
import sys

import klayout.db as db

# The flow's merge writes the date of the run into the library and every structure header, so two
# builds of one database give two streams. The hand-off stream is written again without them.
path = sys.argv[1]
layout = db.Layout()
layout.read(path)

options = db.SaveLayoutOptions()
options.format = "GDS2"
options.gds2_write_timestamps = False
options.gds2_libname = "LIB"

written = path + ".undated"
layout.write(written, options)
os.replace(written, path)
print(f"stream_out: {path} written without dates, {layout.cells()} cells")
