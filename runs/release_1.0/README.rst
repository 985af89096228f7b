.. ===========================================================================
.. README.rst -- reference views of release 1.0
.. ===========================================================================

===========================
Release 1.0 reference views
===========================

1. Contents
===========

The two files in this folder are the hand-off abstract and the pin order of
release 1.0. The hand-off stage of the flow (``make handoff``) generated them
on the layout of commit cb40cb4. They are exact copies of the views that
release 1.0 committed, and they stay unchanged when the views are rebuilt
for a later release.

The files are listed below.

===================== ====================================================
File                  Content
===================== ====================================================
``monoceros_gc.lef``  abstract of the block, with pins, supply straps and
                      obstructions cut back out of the notch
``pin_order.txt``     signal pins of every edge in order, with layer and
                      position
===================== ====================================================

2. Use
======

The files are the reference of the views comparison (``make
compare-views``), which holds a new abstract and pin order to the outline,
notch, pins, pin layers and supply pins of release 1.0.
