# speed grade
# GRADE selects the core period and the port budgets in ps, which the
# functional constraints read from the environment, together with the
# sign-off configuration and the build folders, so that each grade builds
# apart from the other. each budget keeps its share of the period: processor
# links 40%, arrival 50%, egress 45%.
# the repairs from the clock tree on aim at a setup margin that keeps the
# slack of release 1.3 at sign-off (+129.9 ps at 900 MHz, +22.7 ps at 1 GHz,
# where +50 is the aim), and hold at a margin of 12 and 5 ps; without the
# setup margin the repairs stopped at +88 ps on port paths whose registers
# the tree clocks 40 ps ahead of the mean. the routed repair also lowers the
# core ports' min input delay by PORT_HOLD_GUARD, because this flow reads
# port hold at FF up to 9.4 ps better than sign-off does. at 900 MHz, where
# 1.3's +8.2 ps has to be kept, 8 ps with the 12 ps margin leaves about
# 10 ps at sign-off; the 1 GHz grade meets its +2.3 ps without the guard
GRADE ?= 900mhz
ifeq ($(GRADE),900mhz)
export RXB_PERIOD_PS = 1111
export RXB_LINK_PS = 445
export RXB_ARRIVAL_PS = 555
export RXB_EGRESS_PS = 500
export SETUP_SLACK_MARGIN = 145
export HOLD_SLACK_MARGIN = 12
export PORT_HOLD_GUARD = 8
GRADE_SUFFIX =
else ifeq ($(GRADE),1ghz)
export RXB_PERIOD_PS = 1000
export RXB_LINK_PS = 400
export RXB_ARRIVAL_PS = 500
export RXB_EGRESS_PS = 450
export SETUP_SLACK_MARGIN = 60
export HOLD_SLACK_MARGIN = 5
export PORT_HOLD_GUARD = 0
GRADE_SUFFIX = _1ghz
else
$(error GRADE is 900mhz or 1ghz, not '$(GRADE)')
endif

GRADE_SETTINGS = GRADE=$(GRADE) RXB_PERIOD_PS=$(RXB_PERIOD_PS) RXB_LINK_PS=$(RXB_LINK_PS) \
  RXB_ARRIVAL_PS=$(RXB_ARRIVAL_PS) RXB_EGRESS_PS=$(RXB_EGRESS_PS)
SIGNOFF_CONFIG = signoff/rxb$(GRADE_SUFFIX)_b0.toml
REPORTS_DIR = build/reports$(GRADE_SUFFIX)

# a stamp of the grade's settings, rewritten only when they change, for the
# steps that read the constraints outside the layout stages' own stamps
GRADE_STAMP = build/grade$(GRADE_SUFFIX).txt

$(GRADE_STAMP): FORCE
	@mkdir -p $(@D)
	@echo '$(GRADE_SETTINGS)' > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
