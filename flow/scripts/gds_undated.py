# Writes the stream file in_file again as out_file without the dates that GDS keeps for the
# library and each cell, so that the same layout gives the same bytes: a partition's sign-off is
# bound to its GDS by content, and a finish stage run again on an unchanged database otherwise
# wrote a new file (reasm-route-11: the database equal, the stream not). Run as
#   klayout -zz -rd in_file=A.gds -rd out_file=B.gds -r flow/scripts/gds_undated.py
import pya

layout = pya.Layout()
layout.read(in_file)
options = pya.SaveLayoutOptions()
options.format = "GDS2"
options.gds2_write_timestamps = False
layout.write(out_file, options)
