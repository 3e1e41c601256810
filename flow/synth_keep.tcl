# Macro keep

# Keep every macro instance through synthesis
# At N = 7 the fifth checkpoint macro stores only zero bits above the
# checkpoint width and none of its read data is used, so synthesis would
# otherwise drop it from the ring.
setattr -set keep 1 t:fakeregfile_*
