# GRADE REPORTS
# Trunk compliance and grid current density of both levels, one line a net or layer, in build/reports.
grade-reports: trunk-check current-density
	@ls $(GRADE_REPORTS)/*.rpt

.PHONY: grade-reports
