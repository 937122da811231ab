# The stock floorplan and post-placement repair steps size cells without the barred list, so bar it here
set_dont_use $::env(DONT_USE_CELLS)
