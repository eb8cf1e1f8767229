include = "signoff/mcd_compact.limits.toml"
design = "eco/eco2/design.json"

# ECO 2 on release 3.1's compact layout. This draft serves the function checks of the patched
# copy (make eco2-function). The layout files and the [frozen] table against the release's
# final DEF follow once the change is laid out.

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]
