# Working on Toadfish-GEMV

## Build folder

Every target writes under `build/`. A build of the block with its sign-off
run holds about 4.5 GB, and the flow takes over an hour on 8 threads, so
`build/` is best a link to a folder that outlives the checkout:

    mkdir -p /var/cache/toadfish/keep
    ln -s /var/cache/toadfish/keep build

The link is not committed, so CI and a fresh clone start empty. A later
checkout that links the same folder resumes from it: each stage has a stamp
that hashes the contents of its inputs and settings (never their dates or
paths), and a stage runs again only when its stamp changes. A folder copied
from another clone is taken as built for the same reason. Two makes must not
run in one build folder at a time.

## Threads

Placement and routing repeat exactly only at one thread count. `NUM_CORES`
defaults to 8, the count that built every release, and `make threads` prints
the count that each stage's log records. The sign-off run of `make signoff` runs at
`CHECK_CORES` (7) beside the own checks at `NUM_CORES`, so the whole target
stays within 15 cores. Their results do not depend on the thread count.

## Releases

`make signoff` builds the release in the tree, release 1.3, and runs its
sign-off and own checks. Releases 1.0, 1.1 and 1.2 are built and judged by
`make signoff` at commit 6affede, where release 1.1 and 1.2 are ECO
scripts on the previous release's final database. Those scripts, the patch
of release 1.1 and their sign-off configurations stay in `eco/` and
`signoff/` as the record of those releases, outside the build and CI.

`make -n` is not safe on `make signoff`, since make runs every recipe line
that calls `$(MAKE)` even then.
