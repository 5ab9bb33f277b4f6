{
 "top": "rfc_top",
 "clocks": [
  {
   "port": "clk"
  },
  {
   "port": "cfg_clk"
  }
 ],
 "bench": {
  "plusargs": [
   "+test=workload",
   "+test=backlog +seed=11"
  ]
 }
}
