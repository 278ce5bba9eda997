include = "signoff/pcl_lane.toml"

[power]
corner = "SS"
