# RELEASED LAYOUTS

# Release 1.2's lane and top and release 1.3's ECO'd top must rebuild byte
# for byte, since ECO 1's script cuts named nets and its frozen start is
# whatever make rebuilds. Their final DEFs are held to the checksums recorded
# at release 1.3, and make stops on a difference.
.PHONY: released-layouts

released-layouts: lane-final top-final eco1-final
	python3 scripts/released_defs.py check
