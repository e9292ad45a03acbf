# The repair's cures against crosstalk buffer every net into a hardened block
# and every wire over one, though no slew, load or timing limit of sign-off
# asks for them. They are turned off, and the setting is kept in the database
# for the routing stages.
set_signoff_parts -noise_cures 0
