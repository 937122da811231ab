# The stock floorplan and post-placement repair steps apply no dont-use list of their own.
set_dont_use $::env(DONT_USE_CELLS)
