source flow/tile/setup.tcl

require_constrained
require_legal_macros
require_supplies
