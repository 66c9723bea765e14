# Synthesis hook (SYNTH_CANONICALIZE_TCL): the level-8 unit stays a module of its own, so that ABC
# maps its read-modify-write apart from the rest of the block. read_slang names each instance's
# module apart, so the unit is matched by pattern.
setattr -mod -set keep_hierarchy 1 obe_macro_level*g_level?8?*
