# -----------------------------------------------------------------------------
# grade.mk  The speed grade that the layout closes at
# -----------------------------------------------------------------------------

# The func constraints (constraints/kagu_rau_func.sdc) take the grade from
# KR_GRADE. Synthesis and layout close at the 1.2 GHz grade; the 1.125 GHz
# grade is timed on the same database by the route check, the reports and
# sign-off (kagu_rau).
export KR_GRADE = 1200
