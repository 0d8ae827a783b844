source tools/pnr_settings.tcl

# The ECO stage repairs only new cells and the nets that the change touched. Its sizing weighs area
# far below slack, since a few hundred cells are at stake and the base layout cannot move.
set_opt_config -area_per_period 30 -effort high
