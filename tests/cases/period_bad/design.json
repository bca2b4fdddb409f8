{
  "top": "mallet_csb",
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.941,
      "target_ns": 0.833
    },
    {
      "port": "ring_clk",
      "period_ns": 4.0,
      "target_ns": 4.0
    }
  ]
}