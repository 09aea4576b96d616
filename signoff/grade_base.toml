# Base speed grade of Concarneau-DOF (1.1 GHz): the one place of its core clock period. The functional mode passes
# the period to the constraints; the design description that the grade's configurations name carries it for the
# bench.

[[mode]]
name = "func"
sdc = ["constraints/dof_func.sdc"]
vars = { DOF_CORE_PERIOD_PS = "909" }

[[mode]]
name = "shift"
sdc = ["constraints/dof_shift.sdc"]
