# Timing views: plain table delays

# The steps time with sign-off's projected coupling and stage factors on top
# of the tables. A view keeps whatever it is written with, and the level
# above times it with its own reading again, so the view is written without
# them (at the slow corner the cluster's view then gives a minimum period of
# 1,013 ps, not 1,130 ps).
set_signoff_aim -off
