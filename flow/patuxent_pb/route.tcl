# patuxent_pb settings for detailed routing

# The router's result depends on its thread count, so the count is fixed here and not taken
# from THREADS. Twelve threads needed about 45 GB on this block after one iteration.
set route_threads 12

# The router stops after iteration 30 instead of its default 64. On the RTL of commit 781517d its
# count fell from 76,615 to 112 by iteration 16 in about three hours, to 101 at iteration 19 at 6
# to 12 minutes an iteration, and then to 29 by iteration 25 in another quarter of an hour, the
# later iterations taking one to four minutes. Nothing is saved before the router ends, so the
# bound keeps the stage inside a working session. Violations that are left stay in the route
# report and in sign-off's checks.
set route_end_iteration 30
