# The top's cells fill about a fifth of its core, yet repair priced area so
# high that long wires in the south band kept INVx1 and BUFx2 drivers with
# slews of 150 to 300 ps. Repair may spend area at the rate that the tool
# gives for a core with room. The setting is kept in the database for the
# routing stages.
set_opt_config -area_per_period 20
