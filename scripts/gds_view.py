import pya

layout = pya.Layout()
layout.read(in_file)

# Dates are left out of the library and structure headers, so that the same
# database always streams to the same bytes.
options = pya.SaveLayoutOptions()
options.format = "GDS2"
options.gds2_write_timestamps = False
layout.write(out_file, options)
