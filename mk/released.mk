# RELEASED LAYOUTS

# Both levels of the release and of the grade must rebuild byte for byte.
# Their final DEFs are held to the checksums recorded at the release, and
# make stops on a difference.
.PHONY: released-layouts

released-layouts: lane-final top-final grade-lane-final grade-top-final
	python3 scripts/released_defs.py check
