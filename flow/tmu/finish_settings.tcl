# The top's ECO and its incremental route took over two hours (4,049
# violations after its first pass, 42 minutes on 8 threads), so it runs
# only on a sign-off miss, and keeps a smaller hold margin (ps), since each
# hold buffer adds nets to the route
set eco_hold_trigger 0
set eco_hold_margin 5
