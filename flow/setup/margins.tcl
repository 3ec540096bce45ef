# SETUP MARGINS BY STAGE
# In ps. Repair at each stage aims this far above zero, to cover the slack that
# the later stages and extraction take away. The first figures come from a
# routed development run with ideal clocks, whose worst setup slack fell from
# -2.2 ps at global route to -49.8 ps after extraction.
set setup(margin,place) 0
set setup(margin,cts) 20
set setup(margin,groute) 40
