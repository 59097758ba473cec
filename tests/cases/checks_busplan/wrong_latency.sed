# deliberate test bug
# Capture bus stated one cycle short
# Run: sed -f this file on doc/bus_plan.rst into a copy, then make checks-busplan BUSPLAN_PLAN=COPY must fail
/^   \* - ``capture``$/,/^   \* - ``request0``$/ s/^     - 3$/     - 2/
