# Source pins of the VSS analysis for bump-currents-test, in the form that a
# sign-off run writes them into ir/VSS.tcl (database units, 1000 per um)
set ::so::net "VSS"
set ::so::sources [list [list "M9" [list "69000" "9000" "71000" "11000"]] [list "M9" [list "73000" "9000" "75000" "11000"]] [list "M9" [list "19000" "59000" "21000" "61000"]] [list "M9" [list "23000" "59000" "25000" "61000"]]]
