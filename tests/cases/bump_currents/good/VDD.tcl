# Source pins of the VDD analysis for bump-currents-test, in the form that a
# sign-off run writes them into ir/VDD.tcl (database units, 1000 per um)
set ::so::net "VDD"
set ::so::sources [list [list "M9" [list "19000" "9000" "21000" "11000"]] [list "M9" [list "23000" "9000" "25000" "11000"]] [list "M9" [list "69000" "59000" "71000" "61000"]] [list "M9" [list "73000" "59000" "75000" "61000"]]]
