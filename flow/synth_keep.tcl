# Macro keep

# Keep every macro instance through synthesis
# A ring macro whose read data goes unused at some N would otherwise be
# dropped, and the floorplan expects all of them.
setattr -set keep 1 t:fakeregfile_*
