# Slice layout settings of the 1.1 GHz grade

# Timing repair
# The correlators' gradient cones meet 909 ps at global route with only a few ps in hand, and sign-off
# has read up to 7 ps worse than that estimate, so repair aims further.
set setup_margin 30
