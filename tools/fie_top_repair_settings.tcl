# Timing repair options of the top that are the router's own, for the repair on the global routes

# Hold repair adds delay only at ends that miss the hold margin. Without this option it also keeps slack
# in hand at ends that already meet the margin: on the global routes of the top of commit 19e5ea3 it
# inserted 4,624 delay cells for 212 ends under the margin, some 2,700 of them after every end had met
# it, and about 2,600 of all of them sat on partition outputs into the top's registers, most in the west
# column. With it, the same repair inserted 221.
set ::fie_top_route_hold_options {-hold_missed_only}
