include = "signoff/pcl_top.toml"

[power]
corner = "SS"
