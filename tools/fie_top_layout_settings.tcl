# Layout settings of the top that are the router's own, kept in the database from the floorplan on

# Without a sign-off aim the repairs still cure nets into and over hardened blocks for crosstalk, which no
# limit of this project asks for: at the first global route of the top that took 3,961 buffers. Slew,
# load and timing repair stay.
set_signoff_parts -noise_cures 0
