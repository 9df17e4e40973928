# TOOL CHECK
# CI stops here when the machine lacks one of the team's tools.
TEAM_TOOLS := gatesyn laypnr poppy eqcheck

.PHONY: tools-check
tools-check:
	for tool in $(TEAM_TOOLS); do \
	  command -v $$tool >/dev/null || { echo "tools-check: $$tool is not installed"; exit 1; }; \
	done
	gatesyn --version
	laypnr -version
	poppy --version
	eqcheck --version
