# Stages from the clock tree on, on the compact outline

# Time the repairs as sign-off does from the clock tree on.
set TIME_AS_SIGNOFF 1
