# The stock floorplan and post-placement repair steps set no cells aside, so the flow's
# list is given here.
set_dont_use $::env(DONT_USE_CELLS)
