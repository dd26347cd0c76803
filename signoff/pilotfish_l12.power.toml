# Interim: the feed points are written here from the derivative's grid by scripts/power_sources.py.
[power]
workload = "test=workload,cases=tests/cases/l12/"
