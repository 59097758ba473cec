# Bench runs of the ECO that sign-off runs, added to the released design description (one a line)
