# Thread count of every layout stage. The placer, the tree builder and the router give the
# same result again only at the same count, so no command line may change it.
override LAYOUT_THREADS := 8
