# HAND-OFF VIEWS
# laypnr reads the final database for the abstract and for the skeleton of each corner's model.
# The flow's stages hash tools.mk, so this lives apart from it.
VIEWS_PNR = $(PNR) -exit -no_splash -threads $(VIEWS_THREADS)
