# 900 MHZ GRADE
# ROUTING
# Release 2.0's routed slice read 17.0 ps at global route and 29.0 ps at
# sign-off, so this margin puts the stage at -22.0 ps, 18 ps inside the 40 ps
# band. The repair reaches it at this stage, so a change moves the layout too.
set route(setup_margin) 10                   ;# ps kept for detailed routing
