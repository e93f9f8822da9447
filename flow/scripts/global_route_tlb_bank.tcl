# FANOUT
# The four select nets of over 100 loads that placement leaves behind its BUFx10 cells route near
# the slew limit: in run r21 they reached 361 ps at SS on 93 pins, against the 320 ps limit and no
# miss at global route, and a flavour swap of their drivers took 3 ps off. Repair here splits every
# signal net above 96 loads. Only this stage holds the bound; sign-off sets none.
set_max_fanout 96 [current_design]
