# Sign-off configuration of the metal-only ECO on the routed pucch_rx
include = "signoff/pucch_rx.toml"

# signoff run signoff/pucch_rx_eco.toml -D layout=build/eco
[vars]
start = "build/layout"

[frozen]
start = "$start/final.def"
keep = ["base_layers", "placement", "pins", "outline"]
