# ONE CORNER
# Only the libraries of the session's corner are read, so that no model or report can take
# another corner's delays.
foreach lib $::env(VIEWS_LIBS) {
  read_liberty $lib
}
read_db $::env(VIEWS_ODB)
read_spef $::env(VIEWS_SPEF)

# CONSTRAINTS AFTER THE TREE
# The port budgets count from the mean clock arrival, which the SDC finds only once the tree
# is marked as built.
set ::clock_tree_built 1
read_sdc $::env(VIEWS_SDC)
