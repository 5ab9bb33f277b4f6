lane final.def of the exit report case
