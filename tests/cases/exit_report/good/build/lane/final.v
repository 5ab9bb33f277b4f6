lane final.v of the exit report case
