# Layout tool settings, sourced after the constraints in every stage

# Steps and reports time as sign-off will, with its coupling and stack factors
set_signoff_aim

set_effort normal
