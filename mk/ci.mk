# CI entry: the README's test command

CI_CHANNEL_CHECKS ?= lock,design,bench,coverage,mutants
CI_TOP_CHECKS ?= lock,design,bench,coverage,mutants
export CI_CHANNEL_CHECKS CI_TOP_CHECKS

ci:
	scripts/ci_steps.sh
