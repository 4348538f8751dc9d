# Revision B's main mode is revision A's with the semaphore bus at 45% of the period. Revision A
# already gives the write ports the 50% that revision B asks for.
set ::eco_semaphore_pct 45
source [file join [file dirname [info script]] rpe_top_func.sdc]
unset ::eco_semaphore_pct
