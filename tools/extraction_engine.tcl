# Trial hook: the router's extraction engine of an older commit
# (EXTRACTION_VERSION: f48ff27f, e6c046fa, 164eeb49 or 79f63564; main is the
# default). Used only by make extract-trial.
set_extraction_version $::env(EXTRACTION_VERSION)
