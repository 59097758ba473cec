# Bench runs of the ECO, added to the released design description
+test=insert_present
