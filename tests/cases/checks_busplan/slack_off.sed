# deliberate test bug
# Capture setup slack stated 6 ps high, past the tolerance
# Run: sed -f this file on doc/bus_plan.rst into a copy, then make checks-busplan BUSPLAN_PLAN=COPY must fail
/^   \* - ``capture``$/,/^   \* - ``request0``$/ s/^     - 118\.9$/     - 124.9/
