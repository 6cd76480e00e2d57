# PRODUCT SETTINGS
# Each product of the block names its own settings file in FLOW_SETTINGS. Every settings file sets settings_group to
# its own name and sources this one at its end, so the product's values for that group stand over the release's
# wherever a stage reads them. Release 1.1.1's layout runs with FLOW_SETTINGS empty and reads the settings as they are.
if {[info exists ::env(FLOW_SETTINGS)] && $::env(FLOW_SETTINGS) ne ""} {
  source $::env(FLOW_SETTINGS)
}
