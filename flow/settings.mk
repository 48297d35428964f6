# ----------------------------------------------------------------------
# settings.mk
# Block settings: defaults, checks and stage lists
# ----------------------------------------------------------------------

# A block's settings file (BLOCK) must set these
BLOCK_REQUIRED := TOP DESIGN_JSON CLOCKS FUNC_SDC MARGINS
$(foreach name,$(BLOCK_REQUIRED),$(if $($(name)),,$(error $(BLOCK) sets no $(name))))

# ----------------------------------------------------------------------
# Defaults
# ----------------------------------------------------------------------

# Synthesis and technology
SYNTH_PARAMETERS   ?=
RESET_SYNCHRONIZER ?=
MACROS             ?=

# Test ports. A block without scan leaves SCAN_CHAINS at 0, and both scan
# stages then pass the database on unchanged.
TEST_INPUTS        ?=
SCAN_ENABLE        ?=
SCAN_CHAINS        ?= 0
SCAN_IN            ?= scan_in
SCAN_OUT           ?= scan_out
SYNC_FIRST_STAGE   ?=

# Floorplan. A fixed core (CORE_WIDTH and CORE_HEIGHT) wins over a core
# sized by utilization and aspect. Without a hook, a block has no macros
# and its pins are spread by the PINS_ lists: groups apart, each group a
# comma-separated list of port names, * as wildcard.
CORE_WIDTH         ?=
CORE_HEIGHT        ?=
CORE_UTILIZATION   ?= 50
CORE_ASPECT        ?= 1.0
CORE_MARGIN        ?= 1.08
MACRO_HALO         ?= 2.0
FLOORPLAN_HOOK     ?=
PINS_WEST          ?=
PINS_EAST          ?=
PINS_NORTH         ?=
PINS_SOUTH         ?=

# Grid straps: width, spacing, pitch and offset in um. The M8 and M9 mesh
# takes GRID_MESH on both layers.
GRID_M5            ?= 0.120 0.072 2.70 0.300
GRID_M6            ?= 0.288 0.096 5.40 0.513
GRID_M7            ?= 0.544 0.544 10.80 2.000
GRID_MESH          ?= 2.000 1.125 6.25 2.000
GRID_MACRO_M5      ?= 0.120 0.072 2.16 0.540

# Placement. MAX_FANOUT, when set, limits the loads of each net that
# placement repair buffers; empty leaves fanout free.
MAX_FANOUT         ?=

# Constraints and sign-off
SHIFT_SDC          ?=
SIGNOFF_CONFIG     ?=
POWER_TOML         ?=

# ----------------------------------------------------------------------
# Settings by stage
# ----------------------------------------------------------------------

# Each stage gets its settings in its environment and hashes their values
# into its stamp, so a changed setting redoes the stages that read it
TECH_SETTINGS      := MACROS
SYNTH_SETTINGS     := SYNTH_PARAMETERS RESET_SYNCHRONIZER
FLOORPLAN_SETTINGS := TOP CORE_WIDTH CORE_HEIGHT CORE_UTILIZATION CORE_ASPECT CORE_MARGIN MACRO_HALO \
                      FLOORPLAN_HOOK PINS_WEST PINS_EAST PINS_NORTH PINS_SOUTH
GRID_SETTINGS      := MACRO_HALO GRID_M5 GRID_M6 GRID_M7 GRID_MESH GRID_MACRO_M5
PLACE_SETTINGS     := MAX_FANOUT
TEST_SETTINGS      := CLOCKS TEST_INPUTS SCAN_ENABLE SCAN_CHAINS SCAN_IN SCAN_OUT SYNC_FIRST_STAGE MARGINS

settings_env   = $(foreach name,$(1),$(name)='$($(name))')
settings_stamp = $(foreach name,$(1),'=$(name)=$($(name))')
