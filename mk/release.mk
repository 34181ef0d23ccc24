# earlier releases, each built from its release commit in a worktree of its own

RELEASE_COMMIT_1.0 := 18abc40
RELEASE_COMMIT_1.1 := 5f7429f
RELEASES := $(patsubst RELEASE_COMMIT_%,%,$(filter RELEASE_COMMIT_%,$(.VARIABLES)))

# RELEASE_GOALS narrows the build, for example to its layout alone.
RELEASE_GOALS ?= signoff

# The release's own make runs there, with its own build folder inside the
# worktree. Variables that this Makefile exports or was given are cleared, so
# the release reads only its own.
.PHONY: $(addprefix release-,$(RELEASES))
$(addprefix release-,$(RELEASES)): release-%:
	@if [ ! -e build/releases/$*/.git ]; then \
	    mkdir -p build/releases && git worktree add --detach build/releases/$* $(RELEASE_COMMIT_$*); \
	fi
	@test "$$(git -C build/releases/$* rev-parse HEAD)" = "$$(git rev-parse $(RELEASE_COMMIT_$*)^{commit})" || \
	    { echo "build/releases/$* is not at $(RELEASE_COMMIT_$*)"; exit 1; }
	env -u MAKEFLAGS -u MFLAGS -u MAKELEVEL -u HEAD_DEPTH -u WIDE_POP_ENABLES -u SDC -u RTL_FILES -u FLOW_DIR \
	    $(MAKE) -C build/releases/$* $(RELEASE_GOALS)
