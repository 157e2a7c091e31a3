# committed hand-off views against the ones make views has just written; make views-commit copies them

[[rebuilt]]
committed = "views/wfu.lef"
built = "build/wfu/views/wfu.lef"

[[rebuilt]]
committed = "views/wfu_*.lib"
built = "build/wfu/views/wfu_*.lib"

[[rebuilt]]
committed = "views/wfu_*.sdc"
built = "build/wfu/views/wfu_*.sdc"
