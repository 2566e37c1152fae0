# patuxent_pb settings for detailed routing

# The router's result depends on its thread count, so the count is fixed here and not taken
# from THREADS. Twelve threads needed about 45 GB on this block after one iteration.
set route_threads 12

# The router stops after iteration 20 instead of its default 64. On the RTL of commit 781517d its
# count fell from 76,615 to 112 by iteration 16 in about three hours, and then by about ten every
# four iterations at 6 to 12 minutes each, so the last 44 iterations would take some six hours for a few
# dozen violations. Those that are left stay in the route report and in sign-off's checks.
set route_end_iteration 20
