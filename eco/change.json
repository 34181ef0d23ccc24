{
  "block": "baryte_reload_bound",
  "replaces": {"bounded": "written"}
}
