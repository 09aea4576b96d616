# 1.2 GHz speed grade of Concarneau-DOF: the one place of its core clock period. The functional mode passes the
# period to the constraints; the design description that the grade's configurations name, designs/dof_1g2.json,
# which scripts/grade.py writes from design.json with this period, carries it for the bench.

[[mode]]
name = "func"
sdc = ["constraints/dof_func.sdc"]
vars = { DOF_CORE_PERIOD_PS = "833" }

[[mode]]
name = "shift"
sdc = ["constraints/dof_shift.sdc"]
