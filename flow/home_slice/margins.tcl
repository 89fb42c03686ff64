# STAGE MARGINS
# Largest move of worst setup slack from each stage to the routed and
# extracted result, in ps. Read by the stage-margins check only.
set margin(place) 62    ;# placement may end at the goal design(setup_goal_ps), -62 ps, which later repairs must recover
set margin(cts) 20      ;# the clock tree repair keeps design(cts_setup_margin_ps), 20 ps, for the move to extracted wires
set margin(groute) 15   ;# estimates must meet extraction within the specification's 15 ps endpoint limit
