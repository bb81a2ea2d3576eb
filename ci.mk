# Continuous integration: make ci runs every track of scripts/ci.sh side by side
.PHONY: ci
ci:
	scripts/ci.sh
