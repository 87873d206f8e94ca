{
  "runs": {
    "+test=reset_values+pre_enable": "+test=reset_values+pre_enable+engine_wait"
  }
}
