# the top's ECO keeps a smaller hold margin (ps) than its tree and global
# route, since each hold buffer adds nets to the incremental route
set eco_hold_margin 5
