# Macro keep

# Keep every macro instance through synthesis
# The floorplan places the macros by name, so none may be merged or dropped,
# even where some of a ring macro's bits are unused.
setattr -set keep 1 t:fakeregfile_*
