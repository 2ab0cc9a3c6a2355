# HAND-OFF VIEWS
# The layout views come from one session, and each corner's timing views from a session that
# holds that corner's libraries alone.
VIEWS := $(OUT)/views
VIEWS_DATABASE := $(OUT)/final.odb
VIEW_FILES := $(addprefix $(VIEWS)/kyoton_spa,.lef .v _slow.lib _fast.lib _slow.spef _fast.spef .sdc .gds)

# corner (slow, fast, or none for the layout views)
write_views = mkdir -p $(VIEWS) && \
	VIEWS_CORNER=$(1) VIEWS_DATABASE=$(VIEWS_DATABASE) VIEWS_OUT=$(VIEWS) $(LAYOUT) flow/views.tcl > $(VIEWS)/$(1).log 2>&1 || \
	    (tail -20 $(VIEWS)/$(1).log; false)

$(VIEWS)/kyoton_spa.lef $(VIEWS)/kyoton_spa.v &: $(VIEWS_DATABASE) flow/views.tcl $(SETTINGS) $(ROUTE_SETTINGS)
	$(call write_views,none)

$(VIEWS)/kyoton_spa_slow.lib $(VIEWS)/kyoton_spa_slow.spef $(VIEWS)/kyoton_spa.sdc &: $(VIEWS_DATABASE) flow/views.tcl $(SETTINGS) $(CTS_SETTINGS) $(CONSTRAINTS)
	$(call write_views,slow)

$(VIEWS)/kyoton_spa_fast.lib $(VIEWS)/kyoton_spa_fast.spef &: $(VIEWS_DATABASE) flow/views.tcl $(SETTINGS) $(CTS_SETTINGS) $(CONSTRAINTS)
	$(call write_views,fast)

$(VIEWS)/kyoton_spa.gds: $(OUT)/final.gds
	@mkdir -p $(VIEWS)
	cp $< $@

views: $(VIEW_FILES)
