# GDS without write times

# Write the merged GDS again without its library and cell times, so that a rebuilt ECO gives the same file and
# the top's sign-off can match the lane's GDS with the lane's own run.
import klayout.db as db

layout = db.Layout()
layout.read(gds)
options = db.SaveLayoutOptions()
options.gds2_write_timestamps = False
layout.write(gds, options)
print("Wrote %s without write times, %d cells" % (gds, layout.cells()))
