# LEVEL ROW
# Periods and port budgets in ps, from the row of the table of levels that the
# level's name selects. A missing or unknown level stops the session, since
# the constraints of no level are the right default for another.
if {![info exists ::env(LEVEL)]} {
  error "constraints: LEVEL is not set; it names a row of designs/levels.tsv"
}
set level_table [open designs/levels.tsv]
set level_columns [split [gets $level_table] "\t"]
while {[gets $level_table level_line] >= 0} {
  set level_values [split $level_line "\t"]
  if {[lindex $level_values 0] eq $::env(LEVEL)} {
    foreach level_column $level_columns level_value $level_values {
      set level_row($level_column) $level_value
    }
  }
}
close $level_table
if {![info exists level_row(level)]} {
  error "constraints: $::env(LEVEL) is no level of designs/levels.tsv"
}
