"""VLSU reference model package"""
